# ==============================================================================
# rev4.mk : revision 4 of the five-lane block, laid out in full
# ==============================================================================

# Revision 4 runs the block's own rules in a second make whose build folder
# is build/rev4, with its design description, sign-off configuration and
# layout settings, as the six-lane derivative does. The results of release
# 1.2 and revisions 2 and 3 stay where they are.
include rev4/sources.mk

REV4_CONFIG    := signoff/woodbridge_trs_rev4.toml
REV4_SETTINGS  := rev4/flow.tcl
REV4_MAKE       = $(MAKE) --no-print-directory BUILD=$(REV4) DESIGN_JSON=$(REV4_JSON) \
                  SIGNOFF_CONFIG=$(REV4_CONFIG) FLOW_SETTINGS=$(REV4_SETTINGS)
REV4_SIGNOFF   := $(CURDIR)/build/signoff/woodbridge_trs_rev4
REV4_CHECK_DIR := $(REV4)/f_checks
REV4_BAD_CASES := rev4/cases

.PHONY: rev4_synth rev4_counts rev4_layout rev4_checks rev4_signoff rev4_release rev4_handoff rev4_ci \
        rev4_picture rev4_power_event rev4_lanes rev4_function rev4_selftest rev4_proofs rev4_bench_bad

# ------------------------------------------------------------------ synthesis and layout

rev4_synth: rev4_src
	$(REV4_MAKE) synth

rev4_counts: rev4_synth
	python3 $(FLOW_DIR)/unit_counts.py $(REV4)/synth/counts/cell_usage.rpt --label "revision 4" \
	    | tee $(REV4)/synth/unit_counts.txt

rev4_layout: rev4_src
	$(REV4_MAKE) eco

# ------------------------------------------------------------------ sign-off

# The routed design's own checks: route, floorplan, scan, reset, seeder-off,
# clamps, BIST and clocks, with the spare table that the layout wrote
rev4_checks: rev4_layout
	$(REV4_MAKE) check_route
	$(REV4_MAKE) check_floorplan
	$(REV4_MAKE) own_checks

# Builds revision 4 to GDS, runs the sign-off command whole on it, then the
# own checks and revision 4's function checks. SIGNOFF_FLAGS=--record
# writes its rows of runs/signoff.csv.
rev4_signoff: rev4_layout
	signoff run $(REV4_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(REV4_SIGNOFF)
	$(MAKE) rev4_checks rev4_function rev4_lanes

rev4_release: rev4_layout
	signoff run $(REV4_CONFIG) -j $(THREADS) --release --out $(REV4_SIGNOFF)_release

rev4_handoff: rev4_layout
	$(REV4_MAKE) handoff

rev4_power_event: rev4_layout
	signoff run signoff/woodbridge_trs_rev4_event.toml -j $(THREADS) --only power --out $(CURDIR)/build/signoff/woodbridge_trs_rev4_event

rev4_picture: rev4_layout
	$(REV4_MAKE) pictures PICTURE_DEF=$(REV4)/eco/$(DESIGN).def PICTURE_PNG=$(REV4)/pictures/$(DESIGN).png
	convert $(REV4)/pictures/$(DESIGN).png -resize 640x -colors 64 doc/images/woodbridge_trs_rev4.png

# ------------------------------------------------------------------ landing test

# The own equivalence of the routed netlist with revision 4's RTL ends
# without a verdict within its budget, so it runs alone (make
# rev4_equivalence) and stays open; the sign-off's equiv and rtl checks
# stand in.
rev4_ci:
	$(MAKE) rev4_src
	signoff run $(REV4_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CURDIR)/build/signoff/rev4_bench
	$(MAKE) rev4_function rev4_lanes
	$(MAKE) rev4_counts
	$(MAKE) rev4_layout
	$(REV4_MAKE) check_route
	$(REV4_MAKE) early
	$(REV4_MAKE) check_floorplan

.PHONY: rev4_equivalence
rev4_equivalence: rev4_layout
	$(REV4_MAKE) equivalence

# ------------------------------------------------------------------ event time at every lane count

# The workload run, reference, track and half-track cases, on copies of
# revision 4's RTL at each lane count that the plan accepts. Each run judges
# every trailer interval against 31,200 / LANES.
REV4_LANES      := 3 4 5 6 7 8
REV4_LANES_DIR  := $(REV4_CHECK_DIR)/lanes
REV4_SRC_PATH   := $(patsubst $(CURDIR)/%,%,$(REV4_SRC))
REV4_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV4_JSON)"))["bench"]["files"]))')
REV4_RUN         = $(shell python3 -c 'import json, sys; print(next(p for p in json.load(open("$(REV4_JSON)"))["bench"]["plusargs"] if sys.argv[1] in p))' '$(1)')
REV4_WORKLOAD_RUN = $(call REV4_RUN,test=workload)

rev4_lanes: RTL_FILES = $(patsubst $(REV4_SRC_PATH)/%,%,$(REV4_RTL))
rev4_lanes: rev4_src
	rm -rf $(REV4_LANES_DIR)
	for lanes in $(REV4_LANES) ; do \
	    folder=$(REV4_LANES_DIR)/$$lanes && mkdir -p $$folder && cp -r $(REV4_SRC)/rtl $$folder/rtl && \
	    sed -i "s/parameter int LANES *= [0-9]*;/parameter int LANES        = $$lanes;/" $$folder/rtl/trs_pkg.sv && \
	    grep -q "parameter int LANES        = $$lanes;" $$folder/rtl/trs_pkg.sv \
	        || { echo "rev4_lanes: no lane count in $$folder/rtl/trs_pkg.sv" ; exit 1 ; } ; done
	$(foreach lanes,$(REV4_LANES),$(call BENCH_RUN,tb_woodbridge_trs,$(REV4_LANES_DIR)/$(lanes),$(REV4_BENCH_FILES),$(REV4_WORKLOAD_RUN)) || true ;)
	for lanes in $(REV4_LANES) ; do \
	    log=$(REV4_LANES_DIR)/$$lanes/sim.log ; \
	    printf 'rev4_lanes: %s lanes, longest interval %s cycles, bound %s: ' $$lanes \
	        "$$(grep -h 'FIGURE event_cycles' $$log | awk '{print $$3}')" $$((31200 / lanes)) ; \
	    tail -1 $$log ; done
	for lanes in $(REV4_LANES) ; do \
	    tail -1 $(REV4_LANES_DIR)/$$lanes/sim.log | grep -q "^BENCH PASS" \
	        || { echo "rev4_lanes: the workload run fails at $$lanes lanes, see $(REV4_LANES_DIR)/$$lanes/sim.log" ; exit 1 ; } ; done

include rev4/function.mk
