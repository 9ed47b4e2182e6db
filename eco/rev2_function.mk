# ==============================================================================
# rev2_function.mk : the function checks of revision 2 on build/rev2/src: the
#                    proof of the trailer with its truncated bit, the bench
#                    and its bad case on release 1.2's RTL, and the model's
#                    self-test, each with its bad cases
# ==============================================================================

# Revision 2's bad cases live in eco/rev2/cases, as tests/cases stays as
# release 1.2 has it. Every result goes under build/rev2/f_* and
# build/signoff/rev2_f_*.

REV2_FORMAL_DIR  := $(REV2)/f_formal
REV2_CHECK_DIR   := $(REV2)/f_checks
REV2_BENCH_OUT   := $(BUILD)/signoff/rev2_f_bench
REV2_BENCH_CHECKS ?= design,bench,coverage
REV2_SIGNOFF     := signoff/woodbridge_trs_rev2.toml

.PHONY: rev2_function rev2_formal rev2_formal_bad rev2_bench rev2_bench_bad rev2_selftest rev2_selftest_bad
.NOTPARALLEL: rev2_function rev2_formal rev2_formal_bad

rev2_function: rev2_selftest rev2_selftest_bad rev2_formal rev2_formal_bad rev2_bench_bad

# ------------------------------------------------------------------ proof of the trailer

# The proof of merger_trailer in revision 2 has two tasks. prove shows every
# property from reset by induction; any_count runs a few cycles from any
# state whose seed count and truncated bit agree with the seeds taken, so
# that a count at its top is reached at once. The RTL is copied and its own
# assertions blanked as for the proofs of release 1.2; a bad case edits the
# copy with the sed scripts of its folder.

# $(1) folder, $(2) task, $(3) folder of the bad case or empty
define rev2_formal_run
	rm -rf $(1) && mkdir -p $(1)/rtl
	for file in $(REV2_RTL) ; do awk '$(FORMAL_STRIP)' $$file > $(1)/rtl/$$(basename $$file) ; done
	$(if $(3),for edit in $(3)/*.sed ; do \
	    target=$(1)/rtl/$$(basename $$edit .sed).sv ; cp $$target $$target.orig ; sed -i -f $$edit $$target ; \
	    ! cmp -s $$target $$target.orig || { echo "rev2_formal: $$edit changes nothing" ; exit 1 ; } ; done)
	cp $(REV2_SRC)/formal/merger_trailer.sby $(REV2_SRC)/formal/merger_trailer.sv $(1)/
	cd $(1) && timeout $(FORMAL_BUDGET) sby -f merger_trailer.sby $(2) > run.log 2>&1 || true
	grep -h "summary: \(engine_0 \|successful\|  failed\|Elapsed clock\)\|DONE" $(1)/run.log | sed 's/^SBY [0-9:]* //'
endef

# $(1) folder, $(2) task
define rev2_formal_pass
	$(call rev2_formal_run,$(1),$(2),)
	grep -q "DONE (PASS, rc=0)" $(1)/run.log || { echo "rev2_formal: no PASS in $(2), see $(1)/run.log" ; exit 1 ; }
endef

# $(1) folder, $(2) task, $(3) folder of the bad case. The task must end in
# FAIL with a counterexample and name the assertion of expected.txt.
define rev2_formal_fail
	$(call rev2_formal_run,$(1),$(2),$(3))
	grep -q "DONE (FAIL, rc=2)" $(1)/run.log || { echo "rev2_formal: no FAIL in $(2) on $(3), see $(1)/run.log" ; exit 1 ; }
	$(call pnr_fails,rev2_formal,$(1)/run.log,$(3)/expected.txt)
endef

# $(1) folder, $(2) task, $(3) folder of the bad case. The task must not
# pass; the proof by induction ends without a verdict when a bad case
# breaks it only past its depth.
define rev2_formal_no_pass
	$(call rev2_formal_run,$(1),$(2),$(3))
	! grep -q "DONE (PASS" $(1)/run.log || { echo "rev2_formal: $(2) passed on $(3), see $(1)/run.log" ; exit 1 ; }
	echo "rev2_formal: $(2) does not pass on $(3)"
endef

rev2_formal: $(REV2_SRC)/done
	$(call rev2_formal_pass,$(REV2_FORMAL_DIR)/prove,prove)
	$(call rev2_formal_pass,$(REV2_FORMAL_DIR)/any_count,any_count)

# The window end of release 1.2's bad case still fails the proof from reset.
# An RTL that never sets the truncated bit, or never clears it, fails the
# run from any count with a trace, and the proof from reset does not pass.
rev2_formal_bad: $(REV2_SRC)/done
	$(call rev2_formal_fail,$(REV2_FORMAL_DIR)/bad/window_end,prove,$(CASES)/formal_bad/merger_trailer)
	$(call rev2_formal_fail,$(REV2_FORMAL_DIR)/bad/never_set,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_set)
	$(call rev2_formal_no_pass,$(REV2_FORMAL_DIR)/bad/never_set_prove,prove,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_set)
	$(call rev2_formal_fail,$(REV2_FORMAL_DIR)/bad/never_clear,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_clear)
	$(call rev2_formal_no_pass,$(REV2_FORMAL_DIR)/bad/never_clear_prove,prove,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_clear)

# ------------------------------------------------------------------ bench

# The sign-off command on revision 2's bench, coverage and, with
# REV2_BENCH_CHECKS=design,bench,coverage,mutants, its mutants.
rev2_bench: $(REV2_SRC)/done
	signoff run $(REV2_SIGNOFF) -j $(THREADS) --only $(REV2_BENCH_CHECKS) --out $(REV2_BENCH_OUT)

# Revision 2's bench on release 1.2's RTL, in the run that holds the seed
# count cases: it must end in BENCH FAIL and show every line of
# expected.txt (the ID read and the trailer of the event of 65,536 seeds).
# The same run on revision 2's RTL, with the same simulator, passes first.
REV2_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV2_JSON)"))["bench"]["files"]))')
REV2_COUNT_RUN   = $(shell python3 -c 'import json; print(next(p for p in json.load(open("$(REV2_JSON)"))["bench"]["plusargs"] if "seeds_65536" in p))')
REV2_BENCH_GOOD  := $(REV2_CHECK_DIR)/bench_bad/revision_2_rtl
REV2_BENCH_BAD   := $(REV2_CHECK_DIR)/bench_bad/release_1_2_rtl

define rev2_newline


endef

# $(1) folder with its rtl/ and sim.log, $(2) folder of the case with expected.txt
define rev2_bench_fails
	$(call BENCH_RUN,tb_woodbridge_trs,$(1),$(REV2_BENCH_FILES),$(REV2_COUNT_RUN)) || true
	if grep -q "^BENCH PASS" $(1)/sim.log ; then echo "rev2_bench_bad: passed on a bad case, see $(1)/sim.log" ; exit 1 ; fi
	grep -q "^BENCH FAIL" $(1)/sim.log || { echo "rev2_bench_bad: no verdict in $(1)/sim.log" ; exit 1 ; }
	while IFS= read -r line ; do \
	    grep -m 1 -h -F -- "$$line" $(1)/sim.log \
	        || { echo "rev2_bench_bad: no line with '$$line' in $(1)/sim.log" ; exit 1 ; } ; \
	done < $(2)/expected.txt
	echo "rev2_bench_bad: fails as expected on $(2)"
endef

# Revision 2's RTL with the truncated bit never set, or never cleared, by
# the sed script of the case's folder.
REV2_BENCH_SED_CASES := never_set never_clear

rev2_bench_bad: $(REV2_SRC)/done
	rm -rf $(REV2_BENCH_GOOD) && mkdir -p $(REV2_BENCH_GOOD)
	cp -r $(REV2_SRC)/rtl $(REV2_BENCH_GOOD)/rtl
	$(call BENCH_RUN,tb_woodbridge_trs,$(REV2_BENCH_GOOD),$(REV2_BENCH_FILES),$(REV2_COUNT_RUN)) || true
	tail -1 $(REV2_BENCH_GOOD)/sim.log | grep -q "^BENCH PASS" \
	    || { echo "rev2_bench_bad: the run fails on revision 2's RTL, see $(REV2_BENCH_GOOD)/sim.log" ; exit 1 ; }
	grep -h "events checked" $(REV2_BENCH_GOOD)/sim.log
	rm -rf $(REV2_BENCH_BAD) && mkdir -p $(REV2_BENCH_BAD)
	cp -r rtl $(REV2_BENCH_BAD)/rtl
	$(call rev2_bench_fails,$(REV2_BENCH_BAD),$(REV2_BAD_CASES)/bench_bad/release_1_2_rtl)
	for case in $(REV2_BENCH_SED_CASES) ; do \
	    rm -rf $(REV2_CHECK_DIR)/bench_bad/$$case && mkdir -p $(REV2_CHECK_DIR)/bench_bad/$$case && \
	    cp -r $(REV2_SRC)/rtl $(REV2_CHECK_DIR)/bench_bad/$$case/rtl && \
	    for edit in $(REV2_BAD_CASES)/bench_bad/$$case/*.sed ; do \
	        target=$(REV2_CHECK_DIR)/bench_bad/$$case/rtl/$$(basename $$edit .sed).sv ; \
	        sed -f $$edit $$target > $$target.new ; \
	        ! cmp -s $$target $$target.new || { echo "rev2_bench_bad: $$edit changes nothing" ; exit 1 ; } ; \
	        mv $$target.new $$target ; done ; done
	$(foreach case,$(REV2_BENCH_SED_CASES),$(call rev2_bench_fails,$(REV2_CHECK_DIR)/bench_bad/$(case),$(REV2_BAD_CASES)/bench_bad/$(case))$(rev2_newline))

# ------------------------------------------------------------------ model

rev2_selftest: $(REV2_SRC)/done
	python3 $(REV2_SRC)/model/trs_model.py selftest

# The self-test of a copy of the model whose trailer word leaves out the
# truncated bit must fail, with every line of expected.txt.
REV2_SELFTEST_BAD := $(REV2_CHECK_DIR)/selftest_bad

rev2_selftest_bad: $(REV2_SRC)/done
	rm -rf $(REV2_SELFTEST_BAD) && mkdir -p $(REV2_SELFTEST_BAD)
	cp $(REV2_SRC)/model/trs_model.py $(REV2_SELFTEST_BAD)/trs_model.py
	sed -i -f $(REV2_BAD_CASES)/selftest_bad/trs_model.sed $(REV2_SELFTEST_BAD)/trs_model.py
	! cmp -s $(REV2_SELFTEST_BAD)/trs_model.py $(REV2_SRC)/model/trs_model.py \
	    || { echo "rev2_selftest_bad: the sed script changes nothing" ; exit 1 ; }
	if python3 $(REV2_SELFTEST_BAD)/trs_model.py selftest > $(REV2_SELFTEST_BAD)/selftest.log 2>&1 ; then \
	    cat $(REV2_SELFTEST_BAD)/selftest.log ; echo "rev2_selftest_bad: the self-test passed on the bad model" ; exit 1 ; fi
	while IFS= read -r line ; do \
	    grep -h -F -- "$$line" $(REV2_SELFTEST_BAD)/selftest.log \
	        || { echo "rev2_selftest_bad: no line with '$$line', see $(REV2_SELFTEST_BAD)/selftest.log" ; exit 1 ; } ; \
	done < $(REV2_BAD_CASES)/selftest_bad/expected.txt
	tail -1 $(REV2_SELFTEST_BAD)/selftest.log
	echo "rev2_selftest_bad: fails as expected on $(REV2_BAD_CASES)/selftest_bad"
