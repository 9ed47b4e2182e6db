# ==============================================================================
# function.mk : function checks of revision 3
# ==============================================================================

# Results go under build/rev3/f_*. The bad cases are in rev3/cases, apart
# from those of release 1.2 and revision 2 that run again on revision 3's
# RTL from their own folders.
REV3_FORMAL_DIR  := $(REV3)/f_formal

.PHONY: rev3_formal rev3_formal_bad rev3_selftest_bad
.NOTPARALLEL: rev3_function rev3_formal rev3_formal_bad rev3_proofs rev3_bench_bad

rev3_function: rev3_selftest rev3_selftest_bad rev3_formal rev3_formal_bad rev3_proofs rev3_bench_bad

# ------------------------------------------------------------------ model

rev3_selftest: rev3_src
	python3 $(REV3_SRC)/model/trs_model.py selftest

rev3_selftest_bad: rev3_src
	rm -rf $(REV3_CHECK_DIR)/selftest_bad && mkdir -p $(REV3_CHECK_DIR)/selftest_bad
	sed -f $(REV2_BAD_CASES)/selftest_bad/trs_model.sed $(REV3_SRC)/model/trs_model.py > $(REV3_CHECK_DIR)/selftest_bad/trs_model.py
	! cmp -s $(REV3_CHECK_DIR)/selftest_bad/trs_model.py $(REV3_SRC)/model/trs_model.py \
	    || { echo "rev3_selftest_bad: the sed script changes nothing" ; exit 1 ; }
	if python3 $(REV3_CHECK_DIR)/selftest_bad/trs_model.py selftest > $(REV3_CHECK_DIR)/selftest_bad/selftest.log 2>&1 ; then \
	    cat $(REV3_CHECK_DIR)/selftest_bad/selftest.log ; echo "rev3_selftest_bad: the self-test passed on the bad model" ; exit 1 ; fi
	while IFS= read -r line ; do \
	    grep -h -F -- "$$line" $(REV3_CHECK_DIR)/selftest_bad/selftest.log \
	        || { echo "rev3_selftest_bad: no line with '$$line'" ; exit 1 ; } ; \
	done < $(REV2_BAD_CASES)/selftest_bad/expected.txt
	echo "rev3_selftest_bad: fails as expected on $(REV2_BAD_CASES)/selftest_bad"

# ------------------------------------------------------------------ proofs

# Revision 2's proof of merger_trailer, both tasks, on revision 3's RTL,
# with its assertions blanked as for every proof.

# $(1) folder, $(2) task, $(3) folder of the bad case or empty
define rev3_formal_run
	rm -rf $(1) && mkdir -p $(1)/rtl
	for file in $(REV3_RTL) ; do awk '$(FORMAL_STRIP)' $$file > $(1)/rtl/$$(basename $$file) ; done
	$(if $(3),for edit in $(3)/*.sed ; do \
	    target=$(1)/rtl/$$(basename $$edit .sed).sv ; cp $$target $$target.orig ; sed -i -f $$edit $$target ; \
	    ! cmp -s $$target $$target.orig || { echo "rev3_formal: $$edit changes nothing" ; exit 1 ; } ; done)
	cp $(REV3_SRC)/formal/merger_trailer.sby $(REV3_SRC)/formal/merger_trailer.sv $(1)/
	cd $(1) && timeout $(FORMAL_BUDGET) sby -f merger_trailer.sby $(2) > run.log 2>&1 || true
	grep -h "summary: \(engine_0 \|successful\|  failed\|Elapsed clock\)\|DONE" $(1)/run.log | sed 's/^SBY [0-9:]* //'
endef

rev3_formal: rev3_src
	$(call rev3_formal_run,$(REV3_FORMAL_DIR)/prove,prove,)
	grep -q "DONE (PASS, rc=0)" $(REV3_FORMAL_DIR)/prove/run.log || { echo "rev3_formal: no PASS in prove" ; exit 1 ; }
	$(call rev3_formal_run,$(REV3_FORMAL_DIR)/any_count,any_count,)
	grep -q "DONE (PASS, rc=0)" $(REV3_FORMAL_DIR)/any_count/run.log || { echo "rev3_formal: no PASS in any_count" ; exit 1 ; }

rev3_formal_bad: rev3_src
	$(call rev3_formal_run,$(REV3_FORMAL_DIR)/bad/window_end,prove,$(CASES)/formal_bad/merger_trailer)
	grep -q "DONE (FAIL, rc=2)" $(REV3_FORMAL_DIR)/bad/window_end/run.log || { echo "rev3_formal_bad: no FAIL on window_end" ; exit 1 ; }
	$(call rev3_formal_run,$(REV3_FORMAL_DIR)/bad/never_set,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_set)
	grep -q "DONE (FAIL, rc=2)" $(REV3_FORMAL_DIR)/bad/never_set/run.log || { echo "rev3_formal_bad: no FAIL on never_set" ; exit 1 ; }
	$(call rev3_formal_run,$(REV3_FORMAL_DIR)/bad/never_clear,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_clear)
	grep -q "DONE (FAIL, rc=2)" $(REV3_FORMAL_DIR)/bad/never_clear/run.log || { echo "rev3_formal_bad: no FAIL on never_clear" ; exit 1 ; }
	echo "rev3_formal_bad: every bad case fails"

# The other proofs of the implementation plan and their bad cases. The deal
# of revision 3 starts at a different lane in each window, so lane 0 is not
# dealt in every round and the proof of lane0_current does not apply.
REV3_PROOFS      := bist_hold l3_write_entry

rev3_proofs: rev3_src
	$(MAKE) --no-print-directory $(addprefix formal_,$(REV3_PROOFS)) $(addsuffix _bad,$(addprefix formal_,$(REV3_PROOFS))) \
	    DESIGN_JSON=$(REV3_JSON) FORMAL_DIR=$(REV3)/f_proofs

# ------------------------------------------------------------------ bench bad cases

# Revision 2's RTL fails each new run of revision 3's bench: the workload
# run on the track case, hresetn during an apply, and the reads after
# hresetn. Each run must end in BENCH FAIL and show every line of its
# expected.txt, and passes first on revision 3's RTL.
REV3_BENCH_BAD   := $(REV3_CHECK_DIR)/bench_bad
REV3_NEW_RUNS    := workload apply_reset reset_reads

$(addprefix rev3_bench_bad_,$(REV3_NEW_RUNS)): RTL_FILES = $(patsubst $(REV3_SRC_PATH)/%,%,$(REV3_RTL))
rev3_bench_bad: $(addprefix rev3_bench_bad_,$(REV3_NEW_RUNS))

define rev3_bench_rule
.PHONY: rev3_bench_bad_$(1)
rev3_bench_bad_$(1): rev3_src
	rm -rf $(REV3_BENCH_BAD)/$(1) && mkdir -p $(REV3_BENCH_BAD)/$(1)/good $(REV3_BENCH_BAD)/$(1)/bad
	cp -r $(REV3_SRC)/rtl $(REV3_BENCH_BAD)/$(1)/good/rtl
	cp -r $(REV3_BASE_SRC)/rtl $(REV3_BENCH_BAD)/$(1)/bad/rtl
	$$(call BENCH_RUN,tb_woodbridge_trs,$(REV3_BENCH_BAD)/$(1)/good,$$(REV3_BENCH_FILES),$$(call REV3_RUN,$(1))) || true
	tail -1 $(REV3_BENCH_BAD)/$(1)/good/sim.log | grep -q "^BENCH PASS" \
	    || { echo "rev3_bench_bad: the $(1) run fails on revision 3, see $(REV3_BENCH_BAD)/$(1)/good/sim.log" ; exit 1 ; }
	$$(call BENCH_RUN,tb_woodbridge_trs,$(REV3_BENCH_BAD)/$(1)/bad,$$(REV3_BENCH_FILES),$$(call REV3_RUN,$(1))) || true
	if grep -q "^BENCH PASS" $(REV3_BENCH_BAD)/$(1)/bad/sim.log ; then \
	    echo "rev3_bench_bad: the $(1) run passed on revision 2, see $(REV3_BENCH_BAD)/$(1)/bad/sim.log" ; exit 1 ; fi
	grep -q "^BENCH FAIL" $(REV3_BENCH_BAD)/$(1)/bad/sim.log || { echo "rev3_bench_bad: no verdict in $(REV3_BENCH_BAD)/$(1)/bad/sim.log" ; exit 1 ; }
	while IFS= read -r line ; do \
	    grep -m 1 -h -F -- "$$$$line" $(REV3_BENCH_BAD)/$(1)/bad/sim.log \
	        || { echo "rev3_bench_bad: no line with '$$$$line' in $(REV3_BENCH_BAD)/$(1)/bad/sim.log" ; exit 1 ; } ; \
	done < $(REV3_BAD_CASES)/bench_bad/$(1)/expected.txt
	echo "rev3_bench_bad: the $(1) run fails as expected on revision 2's RTL"
endef
$(foreach run,$(REV3_NEW_RUNS),$(eval $(call rev3_bench_rule,$(run))))
