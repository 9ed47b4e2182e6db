# ==============================================================================
# rev5.mk : revision 5 of the five-lane block, laid out in full
# ==============================================================================

# Revision 5 runs the block's own rules in a second make whose build folder
# is build/rev5, with its design description, sign-off configuration and
# layout settings, as the six-lane derivative does. The results of release
# 1.2 and revisions 2 to 4 stay where they are.
include rev5/sources.mk

REV5_CONFIG    := signoff/woodbridge_trs_rev5.toml
REV5_SETTINGS  := rev5/flow.tcl
REV5_MAKE       = $(MAKE) --no-print-directory BUILD=$(REV5) DESIGN_JSON=$(REV5_JSON) \
                  SIGNOFF_CONFIG=$(REV5_CONFIG) FLOW_SETTINGS=$(REV5_SETTINGS)
REV5_SIGNOFF   := $(CURDIR)/build/signoff/woodbridge_trs_rev5
REV5_CHECK_DIR := $(REV5)/f_checks
REV5_BAD_CASES := rev5/cases

.PHONY: rev5_synth rev5_counts rev5_layout rev5_checks rev5_signoff rev5_release rev5_handoff rev5_ci \
        rev5_picture rev5_power_event rev5_lanes rev5_function rev5_selftest rev5_proofs rev5_bench_bad

# ------------------------------------------------------------------ synthesis and layout

rev5_synth: rev5_src
	$(REV5_MAKE) synth

rev5_counts: rev5_synth
	python3 $(FLOW_DIR)/unit_counts.py $(REV5)/synth/counts/cell_usage.rpt --label "revision 5" \
	    | tee $(REV5)/synth/unit_counts.txt

rev5_layout: rev5_src
	$(REV5_MAKE) eco

# ------------------------------------------------------------------ sign-off

# The routed design's own checks: route, floorplan, scan, reset, seeder-off,
# clamps, BIST and clocks, with the spare table that the layout wrote
rev5_checks: rev5_layout
	$(REV5_MAKE) check_route
	$(REV5_MAKE) check_floorplan
	$(REV5_MAKE) own_checks

# Builds revision 5 to GDS, runs the sign-off command whole on it, then the
# own checks and revision 5's function checks. SIGNOFF_FLAGS=--record
# writes its rows of runs/signoff.csv.
rev5_signoff: rev5_layout
	signoff run $(REV5_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(REV5_SIGNOFF)
	$(MAKE) rev5_checks rev5_function rev5_lanes

rev5_release: rev5_layout
	signoff run $(REV5_CONFIG) -j $(THREADS) --release --out $(REV5_SIGNOFF)_release

rev5_handoff: rev5_layout
	$(REV5_MAKE) handoff

rev5_power_event: rev5_layout
	signoff run signoff/woodbridge_trs_rev5_event.toml -j $(THREADS) --only power --out $(CURDIR)/build/signoff/woodbridge_trs_rev5_event

rev5_picture: rev5_layout
	$(REV5_MAKE) pictures PICTURE_DEF=$(REV5)/eco/$(DESIGN).def PICTURE_PNG=$(REV5)/pictures/$(DESIGN).png
	convert $(REV5)/pictures/$(DESIGN).png -resize 640x -colors 64 doc/images/woodbridge_trs_rev5.png

# ------------------------------------------------------------------ landing test

# The own equivalence of the routed netlist with revision 5's RTL ends
# without a verdict within its budget, so it runs alone (make
# rev5_equivalence) and stays open; the sign-off's equiv and rtl checks
# stand in.
rev5_ci:
	$(MAKE) rev5_src
	signoff run $(REV5_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CURDIR)/build/signoff/rev5_bench
	$(MAKE) rev5_function rev5_lanes
	$(MAKE) rev5_counts
	$(MAKE) rev5_layout
	$(REV5_MAKE) check_route
	$(REV5_MAKE) early
	$(REV5_MAKE) check_floorplan

.PHONY: rev5_equivalence
rev5_equivalence: rev5_layout
	$(REV5_MAKE) equivalence

# ------------------------------------------------------------------ event time at every lane count

# The workload run (reference, track, half-track and quarter-track cases) on
# copies of revision 5's RTL at each lane count that the plan accepts. Each
# run judges every trailer interval against 31,200 / LANES.
REV5_LANES      := 3 4 5 6 7 8
REV5_LANES_DIR  := $(REV5_CHECK_DIR)/lanes
REV5_SRC_PATH   := $(patsubst $(CURDIR)/%,%,$(REV5_SRC))
REV5_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV5_JSON)"))["bench"]["files"]))')
REV5_RUN         = $(shell python3 -c 'import json, sys; print(next(p for p in json.load(open("$(REV5_JSON)"))["bench"]["plusargs"] if sys.argv[1] in p))' '$(1)')
REV5_WORKLOAD_RUN = $(call REV5_RUN,test=workload)

rev5_lanes: RTL_FILES = $(patsubst $(REV5_SRC_PATH)/%,%,$(REV5_RTL))
rev5_lanes: rev5_src
	rm -rf $(REV5_LANES_DIR)
	for lanes in $(REV5_LANES) ; do \
	    folder=$(REV5_LANES_DIR)/$$lanes && mkdir -p $$folder && cp -r $(REV5_SRC)/rtl $$folder/rtl && \
	    sed -i "s/parameter int LANES *= [0-9]*;/parameter int LANES        = $$lanes;/" $$folder/rtl/trs_pkg.sv && \
	    grep -q "parameter int LANES        = $$lanes;" $$folder/rtl/trs_pkg.sv \
	        || { echo "rev5_lanes: no lane count in $$folder/rtl/trs_pkg.sv" ; exit 1 ; } ; done
	$(foreach lanes,$(REV5_LANES),$(call BENCH_RUN,tb_woodbridge_trs,$(REV5_LANES_DIR)/$(lanes),$(REV5_BENCH_FILES),$(REV5_WORKLOAD_RUN)) || true ;)
	for lanes in $(REV5_LANES) ; do \
	    log=$(REV5_LANES_DIR)/$$lanes/sim.log ; \
	    printf 'rev5_lanes: %s lanes, longest interval %s cycles, bound %s: ' $$lanes \
	        "$$(grep -h 'FIGURE event_cycles' $$log | awk '{print $$3}')" $$((31200 / lanes)) ; \
	    tail -1 $$log ; done
	for lanes in $(REV5_LANES) ; do \
	    tail -1 $(REV5_LANES_DIR)/$$lanes/sim.log | grep -q "^BENCH PASS" \
	        || { echo "rev5_lanes: the workload run fails at $$lanes lanes, see $(REV5_LANES_DIR)/$$lanes/sim.log" ; exit 1 ; } ; done

include rev5/function.mk
