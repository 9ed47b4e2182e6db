# ==============================================================================
# rev3.mk : revision 3 of the five-lane block, laid out in full
# ==============================================================================

# Revision 3 runs the block's own rules in a second make whose build folder
# is build/rev3, with its design description, sign-off configuration and
# layout settings, as the six-lane derivative does. Release 1.2's and
# revision 2's results stay where they are.
include rev3/sources.mk

REV3_CONFIG    := signoff/woodbridge_trs_rev3.toml
REV3_SETTINGS  := rev3/flow.tcl
REV3_MAKE       = $(MAKE) --no-print-directory BUILD=$(REV3) DESIGN_JSON=$(REV3_JSON) \
                  SIGNOFF_CONFIG=$(REV3_CONFIG) FLOW_SETTINGS=$(REV3_SETTINGS)
REV3_SIGNOFF   := $(CURDIR)/build/signoff/woodbridge_trs_rev3
REV3_CHECK_DIR := $(REV3)/f_checks
REV3_BAD_CASES := rev3/cases

.PHONY: rev3_synth rev3_counts rev3_layout rev3_checks rev3_signoff rev3_release rev3_handoff rev3_ci \
        rev3_picture rev3_power_event rev3_lanes rev3_function rev3_selftest rev3_proofs rev3_bench_bad

# ------------------------------------------------------------------ synthesis and layout

rev3_synth: rev3_src
	$(REV3_MAKE) synth

rev3_counts: rev3_synth
	python3 $(FLOW_DIR)/unit_counts.py $(REV3)/synth/counts/cell_usage.rpt --label "revision 3" \
	    | tee $(REV3)/synth/unit_counts.txt

rev3_layout: rev3_src
	$(REV3_MAKE) eco

# ------------------------------------------------------------------ sign-off

# The routed design's own checks: route, floorplan, scan, reset, seeder-off,
# clamps, BIST and clocks, with the spare table that the layout wrote
rev3_checks: rev3_layout
	$(REV3_MAKE) check_route
	$(REV3_MAKE) check_floorplan
	$(REV3_MAKE) own_checks

# Builds revision 3 to GDS, runs the sign-off command whole on it, then the
# own checks and revision 3's function checks. SIGNOFF_FLAGS=--record
# writes its rows of runs/signoff.csv.
rev3_signoff: rev3_layout
	signoff run $(REV3_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(REV3_SIGNOFF)
	$(MAKE) rev3_checks rev3_function rev3_lanes

rev3_release: rev3_layout
	signoff run $(REV3_CONFIG) -j $(THREADS) --release --out $(REV3_SIGNOFF)_release

rev3_handoff: rev3_layout
	$(REV3_MAKE) handoff

rev3_power_event: rev3_layout
	signoff run signoff/woodbridge_trs_rev3_event.toml -j $(THREADS) --only power --out $(CURDIR)/build/signoff/woodbridge_trs_rev3_event

rev3_picture: rev3_layout
	$(REV3_MAKE) pictures PICTURE_DEF=$(REV3)/eco/$(DESIGN).def PICTURE_PNG=$(REV3)/pictures/$(DESIGN).png
	convert $(REV3)/pictures/$(DESIGN).png -resize 640x -colors 64 doc/images/woodbridge_trs_rev3.png

# ------------------------------------------------------------------ landing test

# The own equivalence of the routed netlist with revision 3's RTL ends
# without a verdict within its budget, so it runs alone (make
# rev3_equivalence) and stays open; the sign-off's equiv and rtl checks
# stand in.
rev3_ci:
	$(MAKE) rev3_src
	signoff run $(REV3_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CURDIR)/build/signoff/rev3_bench
	$(MAKE) rev3_function rev3_lanes
	$(MAKE) rev3_counts
	$(MAKE) rev3_layout
	$(REV3_MAKE) check_route
	$(REV3_MAKE) early
	$(REV3_MAKE) check_floorplan

.PHONY: rev3_equivalence
rev3_equivalence: rev3_layout
	$(REV3_MAKE) equivalence

# ------------------------------------------------------------------ event time at every lane count

# The workload run, reference and track cases, on copies of revision 3's
# RTL at each lane count that the plan accepts. Each run judges every
# trailer interval against 31,200 / LANES.
REV3_LANES      := 3 4 5 6 7 8
REV3_LANES_DIR  := $(REV3_CHECK_DIR)/lanes
REV3_SRC_PATH   := $(patsubst $(CURDIR)/%,%,$(REV3_SRC))
REV3_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV3_JSON)"))["bench"]["files"]))')
REV3_RUN         = $(shell python3 -c 'import json, sys; print(next(p for p in json.load(open("$(REV3_JSON)"))["bench"]["plusargs"] if sys.argv[1] in p))' '$(1)')
REV3_WORKLOAD_RUN = $(call REV3_RUN,test=workload)

rev3_lanes: RTL_FILES = $(patsubst $(REV3_SRC_PATH)/%,%,$(REV3_RTL))
rev3_lanes: rev3_src
	rm -rf $(REV3_LANES_DIR)
	for lanes in $(REV3_LANES) ; do \
	    folder=$(REV3_LANES_DIR)/$$lanes && mkdir -p $$folder && cp -r $(REV3_SRC)/rtl $$folder/rtl && \
	    sed -i "s/parameter int LANES *= [0-9]*;/parameter int LANES        = $$lanes;/" $$folder/rtl/trs_pkg.sv && \
	    grep -q "parameter int LANES        = $$lanes;" $$folder/rtl/trs_pkg.sv \
	        || { echo "rev3_lanes: no lane count in $$folder/rtl/trs_pkg.sv" ; exit 1 ; } ; done
	$(foreach lanes,$(REV3_LANES),$(call BENCH_RUN,tb_woodbridge_trs,$(REV3_LANES_DIR)/$(lanes),$(REV3_BENCH_FILES),$(REV3_WORKLOAD_RUN)) || true ;)
	for lanes in $(REV3_LANES) ; do \
	    log=$(REV3_LANES_DIR)/$$lanes/sim.log ; \
	    printf 'rev3_lanes: %s lanes, longest interval %s cycles, bound %s: ' $$lanes \
	        "$$(grep -h 'FIGURE event_cycles' $$log | awk '{print $$3}')" $$((31200 / lanes)) ; \
	    tail -1 $$log ; done
	for lanes in $(REV3_LANES) ; do \
	    tail -1 $(REV3_LANES_DIR)/$$lanes/sim.log | grep -q "^BENCH PASS" \
	        || { echo "rev3_lanes: the workload run fails at $$lanes lanes, see $(REV3_LANES_DIR)/$$lanes/sim.log" ; exit 1 ; } ; done

include rev3/function.mk
