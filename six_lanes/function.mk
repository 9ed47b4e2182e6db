# ==============================================================================
# function.mk : function checks of the six-lane derivative
# ==============================================================================

# Results go under build/six_lanes/f_* and build/signoff/six_*. The bad
# cases are in six_lanes/cases, apart from those of revision 2 and release
# 1.2 that are run again at six lanes from their own folders.
SIX_BAD_CASES    := six_lanes/cases
SIX_FORMAL_DIR   := $(SIX)/f_formal
SIX_CHECK_DIR    := $(SIX)/f_checks
SIX_BENCH_OUT    := $(CURDIR)/build/signoff/six_bench
SIX_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: six_function six_bench six_formal six_formal_bad six_bench_bad six_selftest six_selftest_bad
.NOTPARALLEL: six_function six_formal six_formal_bad six_bench_bad

six_function: six_selftest six_selftest_bad six_formal six_formal_bad six_bench_bad

# ------------------------------------------------------------------ bench

# sign-off bench, coverage and mutants
six_bench: $(SIX_SRC)/done
	signoff run $(SIX_CONFIG) -j $(THREADS) --only $(SIX_BENCH_CHECKS) --out $(SIX_BENCH_OUT)

# ------------------------------------------------------------------ proof of the trailer

# Revision 2's proof of merger_trailer, both tasks, on the six-lane RTL.
# The copy of the RTL has its own assertions blanked as for every proof.

# $(1) folder, $(2) task, $(3) folder of the bad case or empty
define six_formal_run
	rm -rf $(1) && mkdir -p $(1)/rtl
	for file in $(SIX_RTL) ; do awk '$(FORMAL_STRIP)' $$file > $(1)/rtl/$$(basename $$file) ; done
	$(if $(3),for edit in $(3)/*.sed ; do \
	    target=$(1)/rtl/$$(basename $$edit .sed).sv ; cp $$target $$target.orig ; sed -i -f $$edit $$target ; \
	    ! cmp -s $$target $$target.orig || { echo "six_formal: $$edit changes nothing" ; exit 1 ; } ; done)
	cp $(SIX_SRC)/formal/merger_trailer.sby $(SIX_SRC)/formal/merger_trailer.sv $(1)/
	cd $(1) && timeout $(FORMAL_BUDGET) sby -f merger_trailer.sby $(2) > run.log 2>&1 || true
	grep -h "summary: \(engine_0 \|successful\|  failed\|Elapsed clock\)\|DONE" $(1)/run.log | sed 's/^SBY [0-9:]* //'
endef

# $(1) folder, $(2) task
define six_formal_pass
	$(call six_formal_run,$(1),$(2),)
	grep -q "DONE (PASS, rc=0)" $(1)/run.log || { echo "six_formal: no PASS in $(2), see $(1)/run.log" ; exit 1 ; }
endef

# $(1) folder, $(2) task, $(3) folder of the bad case with expected.txt
define six_formal_fail
	$(call six_formal_run,$(1),$(2),$(3))
	grep -q "DONE (FAIL, rc=2)" $(1)/run.log || { echo "six_formal: no FAIL in $(2) on $(3), see $(1)/run.log" ; exit 1 ; }
	$(call pnr_fails,six_formal,$(1)/run.log,$(3)/expected.txt)
endef

# $(1) folder, $(2) task, $(3) folder of the bad case
define six_formal_no_pass
	$(call six_formal_run,$(1),$(2),$(3))
	! grep -q "DONE (PASS" $(1)/run.log || { echo "six_formal: $(2) passed on $(3), see $(1)/run.log" ; exit 1 ; }
	echo "six_formal: $(2) does not pass on $(3)"
endef

six_formal: $(SIX_SRC)/done
	$(call six_formal_pass,$(SIX_FORMAL_DIR)/prove,prove)
	$(call six_formal_pass,$(SIX_FORMAL_DIR)/any_count,any_count)

# The bad cases of release 1.2 and revision 2, edited into the six-lane copy
six_formal_bad: $(SIX_SRC)/done
	$(call six_formal_fail,$(SIX_FORMAL_DIR)/bad/window_end,prove,$(CASES)/formal_bad/merger_trailer)
	$(call six_formal_fail,$(SIX_FORMAL_DIR)/bad/never_set,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_set)
	$(call six_formal_no_pass,$(SIX_FORMAL_DIR)/bad/never_set_prove,prove,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_set)
	$(call six_formal_fail,$(SIX_FORMAL_DIR)/bad/never_clear,any_count,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_clear)
	$(call six_formal_no_pass,$(SIX_FORMAL_DIR)/bad/never_clear_prove,prove,$(REV2_BAD_CASES)/formal_bad/merger_trailer_never_clear)

# The other proofs of the implementation plan, on which the reasons of the
# surviving mutants rest, and their bad cases, on the six-lane RTL. They
# take minutes, so six_function leaves them out. The deal starts at a
# different lane in each window, so lane 0 is not dealt in every round and
# the proof of lane0_current does not apply.
SIX_PROOFS       := bist_hold l3_write_entry

.PHONY: six_proofs
six_proofs: $(SIX_SRC)/done
	$(MAKE) --no-print-directory $(addprefix formal_,$(SIX_PROOFS)) $(addsuffix _bad,$(addprefix formal_,$(SIX_PROOFS))) \
	    DESIGN_JSON=$(SIX_JSON) FORMAL_DIR=$(SIX)/f_proofs

# ------------------------------------------------------------------ bench bad cases

# Each bad case is one run of the derivative's bench, with the simulator of
# the project's own checks. The run must end in BENCH FAIL and show every
# line of the case's expected.txt. The same runs pass first on the
# derivative's sources.
SIX_BENCH_BAD    := $(SIX_CHECK_DIR)/bench_bad
SIX_SRC_PATH     := $(patsubst $(CURDIR)/%,%,$(SIX_SRC))
SIX_BENCH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIX_JSON)"))["bench"]["files"]))')
SIX_LANE_FILES    = $(shell python3 -c 'import tomllib; print(" ".join(tomllib.load(open("$(SIX_CONFIG)", "rb"))["extra_bench"][0]["files"]))')
SIX_RUN           = $(shell python3 -c 'import json, sys; print(next(p for p in json.load(open("$(SIX_JSON)"))["bench"]["plusargs"] if sys.argv[1] in p))' '$(1)')
SIX_LANE_RUN      = $(shell python3 -c 'import tomllib, sys; print(next(p for p in tomllib.load(open("$(SIX_CONFIG)", "rb"))["extra_bench"][0]["plusargs"] if sys.argv[1] in p))' '$(1)')
SIX_ROTATION_RUN  = $(call SIX_RUN,dense_lanes_six)
SIX_WORKLOAD_RUN  = $(call SIX_RUN,test=workload)
SIX_CUT_RUN       = $(call SIX_LANE_RUN,test=cut)
SIX_DIRECTED_RUN  = $(call SIX_RUN,test=directed)
SIX_BENCH_STEPS  := six_bench_good six_bench_bad_rev2_rtl six_bench_bad_rev2_id six_bench_bad_rotation_list \
                    six_bench_bad_rotation_case six_bench_bad_sparse_bins

.PHONY: $(SIX_BENCH_STEPS)
.NOTPARALLEL: $(SIX_BENCH_STEPS)
six_bench_bad: $(SIX_BENCH_STEPS)

# The simulator's command finds the RTL of the run's folder by this list.
$(SIX_BENCH_STEPS): RTL_FILES = $(patsubst $(SIX_SRC_PATH)/%,%,$(SIX_RTL))

# $(1) folder, $(2) RTL folder to copy, $(3) bench files to copy or empty,
# $(4) folder of sed scripts or empty, each named after the file it edits
define six_bench_folder
	rm -rf $(1) && mkdir -p $(1)/tb
	cp -r $(2) $(1)/rtl
	$(if $(3),cp $(3) $(1)/tb/)
	$(if $(4),for edit in $(4)/*.sed ; do \
	    target=$$(find $(1)/rtl $(1)/tb -name $$(basename $$edit .sed).sv) ; \
	    test -n "$$target" || { echo "six_bench_bad: $$edit edits no copied file" ; exit 1 ; } ; \
	    sed -f $$edit $$target > $$target.new ; \
	    ! cmp -s $$target $$target.new || { echo "six_bench_bad: $$edit changes nothing" ; exit 1 ; } ; \
	    mv $$target.new $$target ; done)
endef

# $(1) folder, $(2) bench top, $(3) bench files, $(4) plusargs
define six_bench_passes
	$(call BENCH_RUN,$(2),$(1),$(3),$(4)) || true
	tail -1 $(1)/sim.log | grep -q "^BENCH PASS" \
	    || { echo "six_bench_bad: $(2) $(firstword $(4)) fails on the derivative, see $(1)/sim.log" ; exit 1 ; }
	echo "six_bench_bad: $(2) $(firstword $(4)) passes on the derivative"
endef

# $(1) folder, $(2) bench top, $(3) bench files, $(4) plusargs, $(5) folder with expected.txt
define six_bench_fails
	$(call BENCH_RUN,$(2),$(1),$(3),$(4)) || true
	if grep -q "^BENCH PASS" $(1)/sim.log ; then echo "six_bench_bad: passed on a bad case, see $(1)/sim.log" ; exit 1 ; fi
	grep -q "^BENCH FAIL" $(1)/sim.log || { echo "six_bench_bad: no verdict in $(1)/sim.log" ; exit 1 ; }
	while IFS= read -r line ; do \
	    grep -m 1 -h -F -- "$$line" $(1)/sim.log \
	        || { echo "six_bench_bad: no line with '$$line' in $(1)/sim.log" ; exit 1 ; } ; \
	done < $(5)/expected.txt
	echo "six_bench_bad: fails as expected on $(5)"
endef

# the runs of the bad cases on the derivative
six_bench_good: $(SIX_SRC)/done
	$(call six_bench_folder,$(SIX_BENCH_BAD)/six_lanes/rotation,$(SIX_SRC)/rtl,,)
	$(call six_bench_passes,$(SIX_BENCH_BAD)/six_lanes/rotation,tb_woodbridge_trs,$(SIX_BENCH_FILES),$(SIX_ROTATION_RUN))
	grep -h "layer-1 hits in the first" $(SIX_BENCH_BAD)/six_lanes/rotation/sim.log
	$(call six_bench_folder,$(SIX_BENCH_BAD)/six_lanes/workload,$(SIX_SRC)/rtl,,)
	$(call six_bench_passes,$(SIX_BENCH_BAD)/six_lanes/workload,tb_woodbridge_trs,$(SIX_BENCH_FILES),$(SIX_WORKLOAD_RUN))
	grep -h "FIGURE event_cycles" $(SIX_BENCH_BAD)/six_lanes/workload/sim.log
	$(call six_bench_folder,$(SIX_BENCH_BAD)/six_lanes/lane_clock,$(SIX_SRC)/rtl,,)
	$(call six_bench_passes,$(SIX_BENCH_BAD)/six_lanes/lane_clock,tb_lane_clock,$(SIX_LANE_FILES),$(SIX_CUT_RUN))
	$(call six_bench_folder,$(SIX_BENCH_BAD)/six_lanes/directed,$(SIX_SRC)/rtl,,)
	$(call six_bench_passes,$(SIX_BENCH_BAD)/six_lanes/directed,tb_woodbridge_trs,$(SIX_BENCH_FILES),$(SIX_DIRECTED_RUN))

# Revision 2's RTL, of five lanes and ID 5452_5302, fails the ID, the
# rotation over six lanes, the event time at six lanes and the count of lane
# clock gates.
six_bench_bad_rev2_rtl: $(SIX_SRC)/done
	$(call six_bench_folder,$(SIX_BENCH_BAD)/revision_2_rtl/rotation,$(REV2_SRC)/rtl,,)
	$(call six_bench_fails,$(SIX_BENCH_BAD)/revision_2_rtl/rotation,tb_woodbridge_trs,$(SIX_BENCH_FILES),$(SIX_ROTATION_RUN),$(SIX_BAD_CASES)/bench_bad/revision_2_rtl)
	$(call six_bench_folder,$(SIX_BENCH_BAD)/revision_2_rtl/workload,$(REV2_SRC)/rtl,,)
	$(call six_bench_fails,$(SIX_BENCH_BAD)/revision_2_rtl/workload,tb_woodbridge_trs,$(SIX_BENCH_FILES),$(SIX_WORKLOAD_RUN),$(SIX_BAD_CASES)/bench_bad/revision_2_rtl_workload)
	$(call six_bench_folder,$(SIX_BENCH_BAD)/revision_2_rtl/lane_clock,$(REV2_SRC)/rtl,,)
	$(call six_bench_fails,$(SIX_BENCH_BAD)/revision_2_rtl/lane_clock,tb_lane_clock,$(SIX_LANE_FILES),$(SIX_CUT_RUN),$(SIX_BAD_CASES)/bench_bad/revision_2_rtl_lane_clock)

# six lanes with revision 2's ID
six_bench_bad_rev2_id: $(SIX_SRC)/done
	$(call six_bench_folder,$(SIX_BENCH_BAD)/revision_2_id,$(SIX_SRC)/rtl,,$(SIX_BAD_CASES)/bench_bad/revision_2_id)
	$(call six_bench_fails,$(SIX_BENCH_BAD)/revision_2_id,tb_woodbridge_trs,$(SIX_BENCH_FILES),$(SIX_ROTATION_RUN),$(SIX_BAD_CASES)/bench_bad/revision_2_id)

# dense_lanes named as a rotation case in a copy of the bench
six_bench_bad_rotation_list: $(SIX_SRC)/done
	$(call six_bench_folder,$(SIX_BENCH_BAD)/rotation_list,$(SIX_SRC)/rtl,$(SIX_SRC)/tb/tb_woodbridge_trs.sv,$(SIX_BAD_CASES)/bench_bad/rotation_list)
	$(call six_bench_fails,$(SIX_BENCH_BAD)/rotation_list,tb_woodbridge_trs,$(filter-out %/tb_woodbridge_trs.sv,$(SIX_BENCH_FILES)) $(SIX_BENCH_BAD)/rotation_list/tb/tb_woodbridge_trs.sv,$(SIX_ROTATION_RUN),$(SIX_BAD_CASES)/bench_bad/rotation_list)

# The case folder of dense_lanes_six holds the files of dense_lanes.
six_bench_bad_rotation_case: $(SIX_SRC)/done
	$(call six_bench_folder,$(SIX_BENCH_BAD)/rotation_case,$(SIX_SRC)/rtl,,)
	cp -r $(SIX_SRC)/tests/cases $(SIX_BENCH_BAD)/rotation_case/cases
	cp $(SIX_SRC)/tests/cases/dense_lanes/*.mem $(SIX_BENCH_BAD)/rotation_case/cases/dense_lanes_six/
	$(call six_bench_fails,$(SIX_BENCH_BAD)/rotation_case,tb_woodbridge_trs,$(SIX_BENCH_FILES),$(patsubst +case_root=%,+case_root=$(SIX_BENCH_BAD)/rotation_case/cases,$(SIX_ROTATION_RUN)),$(SIX_BAD_CASES)/bench_bad/rotation_case)

# A layer-2 walker that skips the bin at mask position 12, as the mutant that
# survived the derivative's first mutant run did, misses a seed of
# sparse_bins.
six_bench_bad_sparse_bins: $(SIX_SRC)/done
	$(call six_bench_folder,$(SIX_BENCH_BAD)/sparse_bins,$(SIX_SRC)/rtl,,$(SIX_BAD_CASES)/bench_bad/sparse_bins)
	$(call six_bench_fails,$(SIX_BENCH_BAD)/sparse_bins,tb_woodbridge_trs,$(SIX_BENCH_FILES),$(SIX_DIRECTED_RUN),$(SIX_BAD_CASES)/bench_bad/sparse_bins)

# ------------------------------------------------------------------ model

six_selftest: $(SIX_SRC)/done
	python3 $(SIX_SRC)/model/trs_model.py selftest

# $(1) folder, $(2) folder of the bad case with trs_model.sed and expected.txt
define six_selftest_fails
	rm -rf $(1) && mkdir -p $(1)
	sed -f $(2)/trs_model.sed $(SIX_SRC)/model/trs_model.py > $(1)/trs_model.py
	! cmp -s $(1)/trs_model.py $(SIX_SRC)/model/trs_model.py \
	    || { echo "six_selftest_bad: $(2)/trs_model.sed changes nothing" ; exit 1 ; }
	if python3 $(1)/trs_model.py selftest > $(1)/selftest.log 2>&1 ; then \
	    cat $(1)/selftest.log ; echo "six_selftest_bad: the self-test passed on $(2)" ; exit 1 ; fi
	while IFS= read -r line ; do \
	    grep -h -F -- "$$line" $(1)/selftest.log \
	        || { echo "six_selftest_bad: no line with '$$line', see $(1)/selftest.log" ; exit 1 ; } ; \
	done < $(2)/expected.txt
	tail -1 $(1)/selftest.log
	echo "six_selftest_bad: fails as expected on $(2)"
endef

# dense_lanes_six with 10 inner hits, sparse_bins with its first bin at z bin 1
# and revision 2's trailer without bit 61
six_selftest_bad: $(SIX_SRC)/done
	$(call six_selftest_fails,$(SIX_CHECK_DIR)/selftest_bad/dense_lanes_six,$(SIX_BAD_CASES)/selftest_bad/dense_lanes_six)
	$(call six_selftest_fails,$(SIX_CHECK_DIR)/selftest_bad/sparse_bins,$(SIX_BAD_CASES)/selftest_bad/sparse_bins)
	$(call six_selftest_fails,$(SIX_CHECK_DIR)/selftest_bad/truncated,$(REV2_BAD_CASES)/selftest_bad)
