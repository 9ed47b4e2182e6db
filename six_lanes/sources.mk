# ==============================================================================
# sources.mk : six-lane derivative sources, built on revision 5's
# ==============================================================================

# The derivative's sources are revision 5's patched copy (rev5/sources.mk) with
# the patches of six_lanes/ applied on top, in a folder of their own.
SIX            := $(CURDIR)/build/six_lanes
SIX_SRC        := $(SIX)/src
SIX_JSON       := six_lanes/design.json
SIX_PATCHES    := six_lanes/rtl.patch $(wildcard six_lanes/bench.patch)
SIX_RTL         = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIX_JSON)"))["files"]))' 2>/dev/null)
SIX_BASE_SRC   := $(CURDIR)/build/rev5/src
SIX_CASES_OUT  := $(SIX)/f_cases

.PHONY: six_src

$(SIX)/src.sha: FORCE
	$(call update_stamp,$(SIX_PATCHES) $(SIX_JSON) six_lanes/sources.mk,)

# The patched model writes every case again. No expected word depends on
# the lane count, because the order of seeds within a window is free at the
# block, so revision 5's cases must come out byte for byte as they are. The
# derivative's own cases join them.
$(SIX_SRC)/done: $(SIX)/src.sha $(SIX_BASE_SRC)/done
	rm -rf $(SIX_SRC) && mkdir -p $(SIX_SRC)
	cp -r $(SIX_BASE_SRC)/rtl $(SIX_BASE_SRC)/tb $(SIX_BASE_SRC)/model $(SIX_BASE_SRC)/formal $(SIX_BASE_SRC)/tests $(SIX_SRC)/
	for p in $(SIX_PATCHES) ; do patch -s -p1 -d $(SIX_SRC) < $$p || { echo "six_src: $$p does not apply" ; exit 1 ; } ; done
	find $(SIX_SRC) -name '*.orig' -delete
	rm -rf $(SIX_CASES_OUT) && mkdir -p $(SIX_CASES_OUT)
	python3 $(SIX_SRC)/model/trs_model.py generate --out $(SIX_CASES_OUT) > $(SIX_CASES_OUT).log
	for sizes in $(SIX_BASE_SRC)/tests/cases/*/sizes.mem ; do \
	    dir=$$(basename $$(dirname $$sizes)) ; case $$dir in *_bad) continue ;; esac ; \
	    diff -r -q $(SIX_BASE_SRC)/tests/cases/$$dir $(SIX_CASES_OUT)/$$dir \
	        || { echo "six_src: the derivative's model changes revision 5's case $$dir" ; exit 1 ; } ; done
	for sizes in $(SIX_CASES_OUT)/*/sizes.mem ; do \
	    dir=$$(basename $$(dirname $$sizes)) ; \
	    test -d $(SIX_BASE_SRC)/tests/cases/$$dir || echo "six_src: case $$dir is the derivative's own" ; done
	cp -r $(SIX_CASES_OUT)/. $(SIX_SRC)/tests/cases/
	touch $@

six_src: $(SIX_SRC)/done
