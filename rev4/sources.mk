# ==============================================================================
# sources.mk : revision 4 sources, built on revision 3's
# ==============================================================================

# Revision 4 is revision 3's patched copy (rev3/sources.mk) with the patches
# of rev4/ applied on top, in a folder of its own. Both delivered blocks, the
# five-lane block and the six-lane derivative, are built from it.
REV4           := $(CURDIR)/build/rev4
REV4_SRC       := $(REV4)/src
REV4_JSON      := rev4/design.json
REV4_PATCHES   := rev4/rtl.patch $(wildcard rev4/bench.patch)
REV4_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV4_JSON)"))["files"]))' 2>/dev/null)
REV4_BASE_SRC  := $(CURDIR)/build/rev3/src
REV4_CASES_OUT := $(REV4)/f_cases

.PHONY: rev4_src

$(REV4)/src.sha: FORCE
	$(call update_stamp,$(REV4_PATCHES) $(REV4_JSON) rev4/sources.mk,)

# The patched model writes every case again. Revision 3's cases must come
# out byte for byte, and revision 4's own cases join them.
$(REV4_SRC)/done: $(REV4)/src.sha $(REV4_BASE_SRC)/done
	rm -rf $(REV4_SRC) && mkdir -p $(REV4_SRC)
	cp -r $(REV4_BASE_SRC)/rtl $(REV4_BASE_SRC)/tb $(REV4_BASE_SRC)/model $(REV4_BASE_SRC)/formal $(REV4_BASE_SRC)/tests $(REV4_SRC)/
	for p in $(REV4_PATCHES) ; do patch -s -p1 -d $(REV4_SRC) < $$p || { echo "rev4_src: $$p does not apply" ; exit 1 ; } ; done
	find $(REV4_SRC) -name '*.orig' -delete
	rm -rf $(REV4_CASES_OUT) && mkdir -p $(REV4_CASES_OUT)
	python3 $(REV4_SRC)/model/trs_model.py generate --out $(REV4_CASES_OUT) > $(REV4_CASES_OUT).log
	for sizes in $(REV4_BASE_SRC)/tests/cases/*/sizes.mem ; do \
	    dir=$$(basename $$(dirname $$sizes)) ; case $$dir in *_bad) continue ;; esac ; \
	    diff -r -q $(REV4_BASE_SRC)/tests/cases/$$dir $(REV4_CASES_OUT)/$$dir \
	        || { echo "rev4_src: revision 4's model changes revision 3's case $$dir" ; exit 1 ; } ; done
	for sizes in $(REV4_CASES_OUT)/*/sizes.mem ; do \
	    dir=$$(basename $$(dirname $$sizes)) ; \
	    test -d $(REV4_BASE_SRC)/tests/cases/$$dir || echo "rev4_src: case $$dir is revision 4's own" ; done
	cp -r $(REV4_CASES_OUT)/. $(REV4_SRC)/tests/cases/
	touch $@

rev4_src: $(REV4_SRC)/done
