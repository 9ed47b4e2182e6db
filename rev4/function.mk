# ==============================================================================
# function.mk : function checks of revision 4
# ==============================================================================

# Results go under build/rev4/f_*. The bad cases are in rev4/cases, apart
# from those of release 1.2 and revisions 2 and 3 that run again on
# revision 4's RTL from their own folders.
REV4_FORMAL_DIR  := $(REV4)/f_formal

.PHONY: rev4_formal rev4_formal_bad rev4_selftest_bad
.NOTPARALLEL: rev4_function rev4_formal rev4_formal_bad rev4_proofs rev4_bench_bad rev4_room_bad

rev4_function: rev4_selftest rev4_selftest_bad rev4_formal rev4_formal_bad rev4_proofs rev4_bench_bad rev4_room_bad

# ------------------------------------------------------------------ model

rev4_selftest: rev4_src
	python3 $(REV4_SRC)/model/trs_model.py selftest

rev4_selftest_bad: rev4_src
	rm -rf $(REV4_CHECK_DIR)/selftest_bad && mkdir -p $(REV4_CHECK_DIR)/selftest_bad
	sed -f $(REV2_BAD_CASES)/selftest_bad/trs_model.sed $(REV4_SRC)/model/trs_model.py > $(REV4_CHECK_DIR)/selftest_bad/trs_model.py
	! cmp -s $(REV4_CHECK_DIR)/selftest_bad/trs_model.py $(REV4_SRC)/model/trs_model.py \
	    || { echo "rev4_selftest_bad: the sed script changes nothing" ; exit 1 ; }
	if python3 $(REV4_CHECK_DIR)/selftest_bad/trs_model.py selftest > $(REV4_CHECK_DIR)/selftest_bad/selftest.log 2>&1 ; then \
	    cat $(REV4_CHECK_DIR)/selftest_bad/selftest.log ; echo "rev4_selftest_bad: the self-test passed on the bad model" ; exit 1 ; fi
	while IFS= read -r line ; do \
	    grep -h -F -- "$$line" $(REV4_CHECK_DIR)/selftest_bad/selftest.log \
	        || { echo "rev4_selftest_bad: no line with '$$line'" ; exit 1 ; } ; \
	done < $(REV2_BAD_CASES)/selftest_bad/expected.txt
	echo "rev4_selftest_bad: fails as expected on $(REV2_BAD_CASES)/selftest_bad"

# ------------------------------------------------------------------ proofs

# Revision 2's proof of merger_trailer, both tasks, on revision 4's RTL,
# with its assertions blanked as for every proof.

# $(1) folder, $(2) task, $(3) folder of the bad case or empty
define rev4_formal_run
	rm -rf $(1) && mkdir -p $(1)/rtl
	for file in $(REV4_RTL) ; do awk '$(FORMAL_STRIP)' $$file > $(1)/rtl/$$(basename $$file) ; done
	$(if $(3),for edit in $(3)/*.sed ; do \
	    target=$(1)/rtl/$$(basename $$edit .sed).sv ; cp $$target $$target.orig ; sed -i -f $$edit $$target ; \
	    ! cmp -s $$target $$target.orig || { echo "rev4_formal: $$edit changes nothing" ; exit 1 ; } ; done)
	cp $(REV4_SRC)/formal/merger_trailer.sby $(REV4_SRC)/formal/merger_trailer.sv $(1)/
	cd $(1) && timeout $(FORMAL_BUDGET) sby -f merger_trailer.sby $(2) > run.log 2>&1 || true
	grep -h "summary: \(engine_0 \|successful\|  failed\|Elapsed clock\)\|DONE" $(1)/run.log | sed 's/^SBY [0-9:]* //'
endef

rev4_formal: rev4_src
	$(call rev4_formal_run,$(REV4_FORMAL_DIR)/prove,prove,)
	grep -q "DONE (PASS, rc=0)" $(REV4_FORMAL_DIR)/prove/run.log || { echo "rev4_formal: no PASS in prove" ; exit 1 ; }
	$(call rev4_formal_run,$(REV4_FORMAL_DIR)/any_count,any_count,)
	grep -q "DONE (PASS, rc=0)" $(REV4_FORMAL_DIR)/any_count/run.log || { echo "rev4_formal: no PASS in any_count" ; exit 1 ; }

rev4_formal_bad: rev4_src
	$(call rev4_formal_run,$(REV4_FORMAL_DIR)/bad/window_end,prove,$(CASES)/formal_bad/merger_trailer)
	grep -q "DONE (FAIL, rc=2)" $(REV4_FORMAL_DIR)/bad/window_end/run.log || { echo "rev4_formal_bad: no FAIL on window_end" ; exit 1 ; }
	$(call rev4_formal_run,$(REV4_FORMAL_DIR)/bad/never_set,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_set)
	grep -q "DONE (FAIL, rc=2)" $(REV4_FORMAL_DIR)/bad/never_set/run.log || { echo "rev4_formal_bad: no FAIL on never_set" ; exit 1 ; }
	$(call rev4_formal_run,$(REV4_FORMAL_DIR)/bad/never_clear,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_clear)
	grep -q "DONE (FAIL, rc=2)" $(REV4_FORMAL_DIR)/bad/never_clear/run.log || { echo "rev4_formal_bad: no FAIL on never_clear" ; exit 1 ; }
	echo "rev4_formal_bad: every bad case fails"

# The other proofs of the implementation plan and their bad cases. The deal
# runs on from window to window as in revision 3, so lane 0 is not dealt in
# every round and the proof of lane0_current does not apply.
REV4_PROOFS      := bist_hold l3_write_entry

rev4_proofs: rev4_src
	$(MAKE) --no-print-directory $(addprefix formal_,$(REV4_PROOFS)) $(addsuffix _bad,$(addprefix formal_,$(REV4_PROOFS))) \
	    DESIGN_JSON=$(REV4_JSON) FORMAL_DIR=$(REV4)/f_proofs

# ------------------------------------------------------------------ bench bad cases

# Revision 3's RTL fails the workload run of revision 4's bench, on the
# half-track case, and revision 2's RTL still fails the runs that revision 3
# added: hresetn during an apply and the reads after hresetn. Each run must
# end in BENCH FAIL on the older RTL and show every line of its
# expected.txt, and passes first on revision 4's RTL.
REV4_BENCH_BAD   := $(REV4_CHECK_DIR)/bench_bad
REV4_NEW_RUNS    := workload apply_reset reset_reads

$(addprefix rev4_bench_bad_,$(REV4_NEW_RUNS)): RTL_FILES = $(patsubst $(REV4_SRC_PATH)/%,%,$(REV4_RTL))
rev4_bench_bad: $(addprefix rev4_bench_bad_,$(REV4_NEW_RUNS))

# $(1) run, $(2) source folder of the older RTL, $(3) its revision, $(4)
# folder of the bad case
define rev4_bench_rule
.PHONY: rev4_bench_bad_$(1)
rev4_bench_bad_$(1): rev4_src
	rm -rf $(REV4_BENCH_BAD)/$(1) && mkdir -p $(REV4_BENCH_BAD)/$(1)/good $(REV4_BENCH_BAD)/$(1)/bad
	cp -r $(REV4_SRC)/rtl $(REV4_BENCH_BAD)/$(1)/good/rtl
	cp -r $(2)/rtl $(REV4_BENCH_BAD)/$(1)/bad/rtl
	$$(call BENCH_RUN,tb_woodbridge_trs,$(REV4_BENCH_BAD)/$(1)/good,$$(REV4_BENCH_FILES),$$(call REV4_RUN,$(1))) || true
	tail -1 $(REV4_BENCH_BAD)/$(1)/good/sim.log | grep -q "^BENCH PASS" \
	    || { echo "rev4_bench_bad: the $(1) run fails on revision 4, see $(REV4_BENCH_BAD)/$(1)/good/sim.log" ; exit 1 ; }
	$$(call BENCH_RUN,tb_woodbridge_trs,$(REV4_BENCH_BAD)/$(1)/bad,$$(REV4_BENCH_FILES),$$(call REV4_RUN,$(1))) || true
	if grep -q "^BENCH PASS" $(REV4_BENCH_BAD)/$(1)/bad/sim.log ; then \
	    echo "rev4_bench_bad: the $(1) run passed on revision $(3), see $(REV4_BENCH_BAD)/$(1)/bad/sim.log" ; exit 1 ; fi
	grep -q "^BENCH FAIL" $(REV4_BENCH_BAD)/$(1)/bad/sim.log || { echo "rev4_bench_bad: no verdict in $(REV4_BENCH_BAD)/$(1)/bad/sim.log" ; exit 1 ; }
	while IFS= read -r line ; do \
	    grep -m 1 -h -F -- "$$$$line" $(REV4_BENCH_BAD)/$(1)/bad/sim.log \
	        || { echo "rev4_bench_bad: no line with '$$$$line' in $(REV4_BENCH_BAD)/$(1)/bad/sim.log" ; exit 1 ; } ; \
	done < $(4)/bench_bad/$(1)/expected.txt
	echo "rev4_bench_bad: the $(1) run fails as expected on revision $(3)'s RTL"
endef
$(eval $(call rev4_bench_rule,workload,$(REV4_BASE_SRC),3,$(REV4_BAD_CASES)))
$(eval $(call rev4_bench_rule,apply_reset,$(REV3_BASE_SRC),2,$(REV3_BAD_CASES)))
$(eval $(call rev4_bench_rule,reset_reads,$(REV3_BASE_SRC),2,$(REV3_BAD_CASES)))

# ------------------------------------------------------------------ hand-over room

# The doublet FIFO's room assertion must fail in the workload run when the
# hand-over ignores the next lane's room and load.
REV4_ROOM_BAD    := $(REV4_CHECK_DIR)/room_bad

.PHONY: rev4_room_bad
rev4_room_bad: RTL_FILES = $(patsubst $(REV4_SRC_PATH)/%,%,$(REV4_RTL))
rev4_room_bad: rev4_src
	rm -rf $(REV4_ROOM_BAD) && mkdir -p $(REV4_ROOM_BAD)
	cp -r $(REV4_SRC)/rtl $(REV4_ROOM_BAD)/rtl
	sed -i -f $(REV4_BAD_CASES)/room_bad/trs_lane.sed $(REV4_ROOM_BAD)/rtl/trs_lane.sv
	! cmp -s $(REV4_ROOM_BAD)/rtl/trs_lane.sv $(REV4_SRC)/rtl/trs_lane.sv \
	    || { echo "rev4_room_bad: the sed script changes nothing" ; exit 1 ; }
	test $$(diff $(REV4_ROOM_BAD)/rtl/trs_lane.sv $(REV4_SRC)/rtl/trs_lane.sv | grep -c '^<') -eq 2 \
	    || { echo "rev4_room_bad: the sed script must change exactly two lines" ; exit 1 ; }
	$(call BENCH_RUN,tb_woodbridge_trs,$(REV4_ROOM_BAD),$(REV4_BENCH_FILES),$(REV4_WORKLOAD_RUN)) || true
	if grep -q "^BENCH PASS" $(REV4_ROOM_BAD)/sim.log ; then \
	    echo "rev4_room_bad: the workload run passed, see $(REV4_ROOM_BAD)/sim.log" ; exit 1 ; fi
	grep -q "^BENCH FAIL" $(REV4_ROOM_BAD)/sim.log || { echo "rev4_room_bad: no verdict in $(REV4_ROOM_BAD)/sim.log" ; exit 1 ; }
	grep -m 1 -F -f $(REV4_BAD_CASES)/room_bad/expected.txt $(REV4_ROOM_BAD)/sim.log \
	    || { echo "rev4_room_bad: no line with the assertion in $(REV4_ROOM_BAD)/sim.log" ; exit 1 ; }
	echo "rev4_room_bad: the room assertion fails as expected on rev4/cases/room_bad"
