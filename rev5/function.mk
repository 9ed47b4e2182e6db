# ==============================================================================
# function.mk : function checks of revision 5
# ==============================================================================

# Results go under build/rev5/f_*. The bad cases are in rev5/cases, apart
# from those of release 1.2 and revisions 2 and 3 that run again on
# revision 5's RTL from their own folders.
REV5_FORMAL_DIR  := $(REV5)/f_formal

.PHONY: rev5_formal rev5_formal_bad rev5_selftest_bad
.NOTPARALLEL: rev5_function rev5_formal rev5_formal_bad rev5_proofs rev5_bench_bad rev5_room_bad

rev5_function: rev5_selftest rev5_selftest_bad rev5_formal rev5_formal_bad rev5_proofs rev5_bench_bad rev5_room_bad

# ------------------------------------------------------------------ model

rev5_selftest: rev5_src
	python3 $(REV5_SRC)/model/trs_model.py selftest

rev5_selftest_bad: rev5_src
	rm -rf $(REV5_CHECK_DIR)/selftest_bad && mkdir -p $(REV5_CHECK_DIR)/selftest_bad
	sed -f $(REV2_BAD_CASES)/selftest_bad/trs_model.sed $(REV5_SRC)/model/trs_model.py > $(REV5_CHECK_DIR)/selftest_bad/trs_model.py
	! cmp -s $(REV5_CHECK_DIR)/selftest_bad/trs_model.py $(REV5_SRC)/model/trs_model.py \
	    || { echo "rev5_selftest_bad: the sed script changes nothing" ; exit 1 ; }
	if python3 $(REV5_CHECK_DIR)/selftest_bad/trs_model.py selftest > $(REV5_CHECK_DIR)/selftest_bad/selftest.log 2>&1 ; then \
	    cat $(REV5_CHECK_DIR)/selftest_bad/selftest.log ; echo "rev5_selftest_bad: the self-test passed on the bad model" ; exit 1 ; fi
	while IFS= read -r line ; do \
	    grep -h -F -- "$$line" $(REV5_CHECK_DIR)/selftest_bad/selftest.log \
	        || { echo "rev5_selftest_bad: no line with '$$line'" ; exit 1 ; } ; \
	done < $(REV2_BAD_CASES)/selftest_bad/expected.txt
	echo "rev5_selftest_bad: fails as expected on $(REV2_BAD_CASES)/selftest_bad"

# ------------------------------------------------------------------ proofs

# Revision 2's proof of merger_trailer, both tasks, on revision 5's RTL,
# with its assertions blanked as for every proof.

# $(1) folder, $(2) task, $(3) folder of the bad case or empty
define rev5_formal_run
	rm -rf $(1) && mkdir -p $(1)/rtl
	for file in $(REV5_RTL) ; do awk '$(FORMAL_STRIP)' $$file > $(1)/rtl/$$(basename $$file) ; done
	$(if $(3),for edit in $(3)/*.sed ; do \
	    target=$(1)/rtl/$$(basename $$edit .sed).sv ; cp $$target $$target.orig ; sed -i -f $$edit $$target ; \
	    ! cmp -s $$target $$target.orig || { echo "rev5_formal: $$edit changes nothing" ; exit 1 ; } ; done)
	cp $(REV5_SRC)/formal/merger_trailer.sby $(REV5_SRC)/formal/merger_trailer.sv $(1)/
	cd $(1) && timeout $(FORMAL_BUDGET) sby -f merger_trailer.sby $(2) > run.log 2>&1 || true
	grep -h "summary: \(engine_0 \|successful\|  failed\|Elapsed clock\)\|DONE" $(1)/run.log | sed 's/^SBY [0-9:]* //'
endef

rev5_formal: rev5_src
	$(call rev5_formal_run,$(REV5_FORMAL_DIR)/prove,prove,)
	grep -q "DONE (PASS, rc=0)" $(REV5_FORMAL_DIR)/prove/run.log || { echo "rev5_formal: no PASS in prove" ; exit 1 ; }
	$(call rev5_formal_run,$(REV5_FORMAL_DIR)/any_count,any_count,)
	grep -q "DONE (PASS, rc=0)" $(REV5_FORMAL_DIR)/any_count/run.log || { echo "rev5_formal: no PASS in any_count" ; exit 1 ; }

rev5_formal_bad: rev5_src
	$(call rev5_formal_run,$(REV5_FORMAL_DIR)/bad/window_end,prove,$(CASES)/formal_bad/merger_trailer)
	grep -q "DONE (FAIL, rc=2)" $(REV5_FORMAL_DIR)/bad/window_end/run.log || { echo "rev5_formal_bad: no FAIL on window_end" ; exit 1 ; }
	$(call rev5_formal_run,$(REV5_FORMAL_DIR)/bad/never_set,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_set)
	grep -q "DONE (FAIL, rc=2)" $(REV5_FORMAL_DIR)/bad/never_set/run.log || { echo "rev5_formal_bad: no FAIL on never_set" ; exit 1 ; }
	$(call rev5_formal_run,$(REV5_FORMAL_DIR)/bad/never_clear,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_clear)
	grep -q "DONE (FAIL, rc=2)" $(REV5_FORMAL_DIR)/bad/never_clear/run.log || { echo "rev5_formal_bad: no FAIL on never_clear" ; exit 1 ; }
	echo "rev5_formal_bad: every bad case fails"

# The other proofs of the implementation plan and their bad cases. The deal
# runs on from window to window as in revision 3, so lane 0 is not dealt in
# every round and the proof of lane0_current does not apply.
REV5_PROOFS      := bist_hold l3_write_entry

rev5_proofs: rev5_src
	$(MAKE) --no-print-directory $(addprefix formal_,$(REV5_PROOFS)) $(addsuffix _bad,$(addprefix formal_,$(REV5_PROOFS))) \
	    DESIGN_JSON=$(REV5_JSON) FORMAL_DIR=$(REV5)/f_proofs

# ------------------------------------------------------------------ bench bad cases

# Revision 4's RTL fails the workload run of revision 5's bench, on the
# quarter-track case, and revision 2's RTL still fails the runs that revision 3
# added: hresetn during an apply and the reads after hresetn. Each run must
# end in BENCH FAIL on the older RTL and show every line of its
# expected.txt, and passes first on revision 5's RTL.
REV5_BENCH_BAD   := $(REV5_CHECK_DIR)/bench_bad
REV5_NEW_RUNS    := workload apply_reset reset_reads

$(addprefix rev5_bench_bad_,$(REV5_NEW_RUNS)): RTL_FILES = $(patsubst $(REV5_SRC_PATH)/%,%,$(REV5_RTL))
rev5_bench_bad: $(addprefix rev5_bench_bad_,$(REV5_NEW_RUNS))

# $(1) run, $(2) source folder of the older RTL, $(3) its revision, $(4)
# folder of the bad case
define rev5_bench_rule
.PHONY: rev5_bench_bad_$(1)
rev5_bench_bad_$(1): rev5_src
	rm -rf $(REV5_BENCH_BAD)/$(1) && mkdir -p $(REV5_BENCH_BAD)/$(1)/good $(REV5_BENCH_BAD)/$(1)/bad
	cp -r $(REV5_SRC)/rtl $(REV5_BENCH_BAD)/$(1)/good/rtl
	cp -r $(2)/rtl $(REV5_BENCH_BAD)/$(1)/bad/rtl
	$$(call BENCH_RUN,tb_woodbridge_trs,$(REV5_BENCH_BAD)/$(1)/good,$$(REV5_BENCH_FILES),$$(call REV5_RUN,$(1))) || true
	tail -1 $(REV5_BENCH_BAD)/$(1)/good/sim.log | grep -q "^BENCH PASS" \
	    || { echo "rev5_bench_bad: the $(1) run fails on revision 5, see $(REV5_BENCH_BAD)/$(1)/good/sim.log" ; exit 1 ; }
	$$(call BENCH_RUN,tb_woodbridge_trs,$(REV5_BENCH_BAD)/$(1)/bad,$$(REV5_BENCH_FILES),$$(call REV5_RUN,$(1))) || true
	if grep -q "^BENCH PASS" $(REV5_BENCH_BAD)/$(1)/bad/sim.log ; then \
	    echo "rev5_bench_bad: the $(1) run passed on revision $(3), see $(REV5_BENCH_BAD)/$(1)/bad/sim.log" ; exit 1 ; fi
	grep -q "^BENCH FAIL" $(REV5_BENCH_BAD)/$(1)/bad/sim.log || { echo "rev5_bench_bad: no verdict in $(REV5_BENCH_BAD)/$(1)/bad/sim.log" ; exit 1 ; }
	while IFS= read -r line ; do \
	    grep -m 1 -h -F -- "$$$$line" $(REV5_BENCH_BAD)/$(1)/bad/sim.log \
	        || { echo "rev5_bench_bad: no line with '$$$$line' in $(REV5_BENCH_BAD)/$(1)/bad/sim.log" ; exit 1 ; } ; \
	done < $(4)/bench_bad/$(1)/expected.txt
	echo "rev5_bench_bad: the $(1) run fails as expected on revision $(3)'s RTL"
endef
$(eval $(call rev5_bench_rule,workload,$(REV5_BASE_SRC),4,$(REV5_BAD_CASES)))
$(eval $(call rev5_bench_rule,apply_reset,$(REV3_BASE_SRC),2,$(REV3_BAD_CASES)))
$(eval $(call rev5_bench_rule,reset_reads,$(REV3_BASE_SRC),2,$(REV3_BAD_CASES)))

# ------------------------------------------------------------------ hand-over room

# The doublet FIFO's room assertion must fail in the workload run when the
# hand-over of S3's doublet and of the FIFO's tail ignore the next lane's
# room and load.
REV5_ROOM_BAD    := $(REV5_CHECK_DIR)/room_bad

.PHONY: rev5_room_bad
rev5_room_bad: RTL_FILES = $(patsubst $(REV5_SRC_PATH)/%,%,$(REV5_RTL))
rev5_room_bad: rev5_src
	rm -rf $(REV5_ROOM_BAD) && mkdir -p $(REV5_ROOM_BAD)
	cp -r $(REV5_SRC)/rtl $(REV5_ROOM_BAD)/rtl
	sed -i -f $(REV5_BAD_CASES)/room_bad/trs_lane.sed $(REV5_ROOM_BAD)/rtl/trs_lane.sv
	! cmp -s $(REV5_ROOM_BAD)/rtl/trs_lane.sv $(REV5_SRC)/rtl/trs_lane.sv \
	    || { echo "rev5_room_bad: the sed script changes nothing" ; exit 1 ; }
	test $$(diff $(REV5_ROOM_BAD)/rtl/trs_lane.sv $(REV5_SRC)/rtl/trs_lane.sv | grep -c '^<') -eq 3 \
	    || { echo "rev5_room_bad: the sed script must change exactly three lines" ; exit 1 ; }
	$(call BENCH_RUN,tb_woodbridge_trs,$(REV5_ROOM_BAD),$(REV5_BENCH_FILES),$(REV5_WORKLOAD_RUN)) || true
	if grep -q "^BENCH PASS" $(REV5_ROOM_BAD)/sim.log ; then \
	    echo "rev5_room_bad: the workload run passed, see $(REV5_ROOM_BAD)/sim.log" ; exit 1 ; fi
	grep -q "^BENCH FAIL" $(REV5_ROOM_BAD)/sim.log || { echo "rev5_room_bad: no verdict in $(REV5_ROOM_BAD)/sim.log" ; exit 1 ; }
	grep -m 1 -F -f $(REV5_BAD_CASES)/room_bad/expected.txt $(REV5_ROOM_BAD)/sim.log \
	    || { echo "rev5_room_bad: no line with the assertion in $(REV5_ROOM_BAD)/sim.log" ; exit 1 ; }
	echo "rev5_room_bad: the room assertion fails as expected on rev5/cases/room_bad"
