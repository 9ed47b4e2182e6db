# ==============================================================================
# sources.mk : revision 3 sources, built on revision 2's
# ==============================================================================

# Revision 3 is revision 2's patched copy (eco/eco.mk) with the patches of
# rev3/ applied on top, in a folder of its own. Both delivered blocks, the
# five-lane block and the six-lane derivative, are built from it.
REV3           := $(CURDIR)/build/rev3
REV3_SRC       := $(REV3)/src
REV3_JSON      := rev3/design.json
REV3_PATCHES   := rev3/rtl.patch $(wildcard rev3/bench.patch)
REV3_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV3_JSON)"))["files"]))' 2>/dev/null)
REV3_BASE_SRC  := $(CURDIR)/build/rev2/src
REV3_CASES_OUT := $(REV3)/f_cases

.PHONY: rev3_src

$(REV3)/src.sha: FORCE
	$(call update_stamp,$(REV3_PATCHES) $(REV3_JSON) rev3/sources.mk,)

# The patched model writes every case again. Revision 2's cases must come
# out byte for byte, and revision 3's own cases join them.
$(REV3_SRC)/done: $(REV3)/src.sha $(REV3_BASE_SRC)/done
	rm -rf $(REV3_SRC) && mkdir -p $(REV3_SRC)
	cp -r $(REV3_BASE_SRC)/rtl $(REV3_BASE_SRC)/tb $(REV3_BASE_SRC)/model $(REV3_BASE_SRC)/formal $(REV3_BASE_SRC)/tests $(REV3_SRC)/
	for p in $(REV3_PATCHES) ; do patch -s -p1 -d $(REV3_SRC) < $$p || { echo "rev3_src: $$p does not apply" ; exit 1 ; } ; done
	find $(REV3_SRC) -name '*.orig' -delete
	rm -rf $(REV3_CASES_OUT) && mkdir -p $(REV3_CASES_OUT)
	python3 $(REV3_SRC)/model/trs_model.py generate --out $(REV3_CASES_OUT) > $(REV3_CASES_OUT).log
	for sizes in $(REV3_BASE_SRC)/tests/cases/*/sizes.mem ; do \
	    dir=$$(basename $$(dirname $$sizes)) ; case $$dir in *_bad) continue ;; esac ; \
	    diff -r -q $(REV3_BASE_SRC)/tests/cases/$$dir $(REV3_CASES_OUT)/$$dir \
	        || { echo "rev3_src: revision 3's model changes revision 2's case $$dir" ; exit 1 ; } ; done
	for sizes in $(REV3_CASES_OUT)/*/sizes.mem ; do \
	    dir=$$(basename $$(dirname $$sizes)) ; \
	    test -d $(REV3_BASE_SRC)/tests/cases/$$dir || echo "rev3_src: case $$dir is revision 3's own" ; done
	cp -r $(REV3_CASES_OUT)/. $(REV3_SRC)/tests/cases/
	touch $@

rev3_src: $(REV3_SRC)/done
