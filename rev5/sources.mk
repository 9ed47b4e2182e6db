# ==============================================================================
# sources.mk : revision 5 sources, built on revision 4's
# ==============================================================================

# Revision 5 is revision 4's patched copy (rev4/sources.mk) with the patches
# of rev5/ applied on top, in a folder of its own. Both delivered blocks, the
# five-lane block and the six-lane derivative, are built from it.
REV5           := $(CURDIR)/build/rev5
REV5_SRC       := $(REV5)/src
REV5_JSON      := rev5/design.json
REV5_PATCHES   := rev5/rtl.patch $(wildcard rev5/bench.patch)
REV5_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV5_JSON)"))["files"]))' 2>/dev/null)
REV5_BASE_SRC  := $(CURDIR)/build/rev4/src
REV5_CASES_OUT := $(REV5)/f_cases

.PHONY: rev5_src

$(REV5)/src.sha: FORCE
	$(call update_stamp,$(REV5_PATCHES) $(REV5_JSON) rev5/sources.mk,)

# The patched model writes every case again. Revision 4's cases must come
# out byte for byte, and revision 5's own cases join them.
$(REV5_SRC)/done: $(REV5)/src.sha $(REV5_BASE_SRC)/done
	rm -rf $(REV5_SRC) && mkdir -p $(REV5_SRC)
	cp -r $(REV5_BASE_SRC)/rtl $(REV5_BASE_SRC)/tb $(REV5_BASE_SRC)/model $(REV5_BASE_SRC)/formal $(REV5_BASE_SRC)/tests $(REV5_SRC)/
	for p in $(REV5_PATCHES) ; do patch -s -p1 -d $(REV5_SRC) < $$p || { echo "rev5_src: $$p does not apply" ; exit 1 ; } ; done
	find $(REV5_SRC) -name '*.orig' -delete
	rm -rf $(REV5_CASES_OUT) && mkdir -p $(REV5_CASES_OUT)
	python3 $(REV5_SRC)/model/trs_model.py generate --out $(REV5_CASES_OUT) > $(REV5_CASES_OUT).log
	for sizes in $(REV5_BASE_SRC)/tests/cases/*/sizes.mem ; do \
	    dir=$$(basename $$(dirname $$sizes)) ; case $$dir in *_bad) continue ;; esac ; \
	    diff -r -q $(REV5_BASE_SRC)/tests/cases/$$dir $(REV5_CASES_OUT)/$$dir \
	        || { echo "rev5_src: revision 5's model changes revision 4's case $$dir" ; exit 1 ; } ; done
	for sizes in $(REV5_CASES_OUT)/*/sizes.mem ; do \
	    dir=$$(basename $$(dirname $$sizes)) ; \
	    test -d $(REV5_BASE_SRC)/tests/cases/$$dir || echo "rev5_src: case $$dir is revision 5's own" ; done
	cp -r $(REV5_CASES_OUT)/. $(REV5_SRC)/tests/cases/
	touch $@

rev5_src: $(REV5_SRC)/done
