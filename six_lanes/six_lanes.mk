# ==============================================================================
# six_lanes.mk : six-lane derivative, built and signed off in its own outline
# ==============================================================================

# The derivative runs the block's own rules in a second make whose build
# folder is build/six_lanes, with its design description, sign-off
# configuration and layout settings. Release 1.2's and revision 2's results
# stay where they are.
include six_lanes/sources.mk

SIX_CONFIG     := signoff/woodbridge_trs_six_lanes.toml
SIX_NAME       := woodbridge_trs_six_lanes
SIX_SETTINGS   := six_lanes/flow.tcl
SIX_MAKE        = $(MAKE) --no-print-directory BUILD=$(SIX) DESIGN_JSON=$(SIX_JSON) \
                  SIGNOFF_CONFIG=$(SIX_CONFIG) FLOW_SETTINGS=$(SIX_SETTINGS)
SIX_SIGNOFF    := $(BUILD)/signoff/$(SIX_NAME)

.PHONY: six_synth six_counts six_layout six_checks six_signoff six_release six_handoff six_full_drc six_ci six_pin_table six_xbar_paths six_route_key_bad six_power_event six_power_table six_picture

# ------------------------------------------------------------------ synthesis and layout

six_synth: six_src
	$(SIX_MAKE) synth

# Cells by unit in the hierarchical count of the derivative's synthesis
six_counts: six_synth
	python3 $(FLOW_DIR)/unit_counts.py $(SIX)/synth/counts/cell_usage.rpt --label "the six-lane derivative" \
	    | tee $(SIX)/synth/unit_counts.txt

six_layout: six_src
	$(SIX_MAKE) eco

# ------------------------------------------------------------------ sign-off

# The routed design's own checks: route, floorplan, scan, reset, seeder-off,
# clamps, BIST and clocks, with the spare table that the layout wrote
six_checks: six_layout
	$(SIX_MAKE) check_route
	$(SIX_MAKE) check_floorplan
	$(SIX_MAKE) own_checks

# Builds the derivative to GDS from a clean checkout, runs the sign-off
# command whole on it, then the own checks and the derivative's function
# checks. SIGNOFF_FLAGS=--record writes the derivative's rows of
# runs/signoff.csv.
six_signoff: six_layout
	signoff run $(SIX_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIX_SIGNOFF)
	$(MAKE) six_checks six_function six_proofs

six_release: six_layout
	signoff run $(SIX_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff/$(SIX_NAME)_release

# Hand-off views of the derivative with their read-backs, as release 1.2's
six_handoff: six_layout
	$(SIX_MAKE) handoff

# The kit's extra DRC rules on a copy of the routed layout
SIX_DRC_COPY   := $(SIX)/full_drc

six_full_drc: six_layout
	rm -rf $(SIX_DRC_COPY) && mkdir -p $(SIX_DRC_COPY)
	cp $(SIX)/eco/$(DESIGN).gds $(SIX)/eco/$(DESIGN).def $(SIX_DRC_COPY)/
	cp $(SIX)/synth/$(DESIGN).v $(SIX_DRC_COPY)/
	sha256sum $(SIX_DRC_COPY)/$(DESIGN).def
	signoff run signoff/$(SIX_NAME)_full_drc.toml -j 2 --only drc --out $(BUILD)/signoff/$(SIX_NAME)_full_drc

# ------------------------------------------------------------------ landing test

# The derivative beside the base: its bench with coverage and mutants and
# its function checks, its synthesis and flow through detailed routing and
# the ECO rounds, the route check, early sign-off on the placed DEF and the
# floorplan check. The own equivalence with the derivative's RTL ends
# without a verdict within its budget at revision 3, and was not tried at
# revisions 4 and 5, so it runs alone (make six_equivalence) and stays
# open.
six_ci:
	$(MAKE) six_src
	signoff run $(SIX_CONFIG) -j $(THREADS) --only design,bench,coverage,mutants --out $(BUILD)/signoff/six_bench
	$(MAKE) six_function six_route_key_bad
	$(MAKE) six_counts
	$(MAKE) six_layout
	$(SIX_MAKE) check_route
	$(SIX_MAKE) early
	$(SIX_MAKE) check_floorplan

.PHONY: six_equivalence
six_equivalence: six_layout
	$(SIX_MAKE) equivalence

include six_lanes/function.mk

# The derivative's pin table for the integration notes, from its routed DEF
six_pin_table: six_layout
	$(SIX_MAKE) pin_table PIN_TABLE=doc/pins_six_lanes.rst

# Worst arbiter and crossbar paths of the routed derivative, for its record
six_xbar_paths: six_layout
	IN_DB=$(SIX)/eco/$(DESIGN).odb SPEF_SLOW=$(SIX)/eco/$(DESIGN).slow.spef SPEF_FAST=$(SIX)/eco/$(DESIGN).fast.spef \
	    PATHS_OUT=$(SIX)/eco/xbar_paths.txt $(PNR_RUN) -log $(SIX)/eco/xbar_paths.log six_lanes/xbar_paths.tcl > /dev/null \
	    || { tail -5 $(SIX)/eco/xbar_paths.log ; exit 1 ; }
	cat $(SIX)/eco/xbar_paths.txt

# Revision 5's route check at 150 MHz, with the derivative's slack row as
# the only pending row, must fail: a row keyed by another configuration's
# name excuses nothing.
six_route_key_bad: rev5_layout
	mkdir -p $(BUILD)/checks/route_key_bad && rm -f $(BUILD)/checks/route_key_bad/check_route.rpt
	! IN_DB=$(REV5)/eco/$(DESIGN).odb OUT_DIR=$(BUILD)/checks/route_key_bad CHECK_NAME=woodbridge_trs \
	    PENDING_FILE=six_lanes/cases/route_key_bad/pending CHECK_EDIT=tests/cases/route_bad/fast_clock.tcl \
	    $(PNR_RUN) -log $(BUILD)/checks/route_key_bad/route.log $(FLOW_DIR)/check_route.tcl > /dev/null
	grep "woodbridge_trs.slack *FAIL" $(BUILD)/checks/route_key_bad/check_route.rpt
	echo "check_route: fails as expected on six_lanes/cases/route_key_bad/"

# ------------------------------------------------------------------ power

# The reference event's power on the routed derivative, and the power
# tables of both of its power runs (six_signoff's and this one)
SIX_POWER_RUNS := $(SIX_SIGNOFF) $(BUILD)/signoff/$(SIX_NAME)_event

six_power_event: six_layout
	signoff run signoff/$(SIX_NAME)_event.toml -j $(THREADS) --only power --out $(BUILD)/signoff/$(SIX_NAME)_event

six_power_table: six_layout
	mkdir -p $(SIX)/power
	for run in $(SIX_POWER_RUNS) ; do \
	    python3 $(FLOW_DIR)/power_table.py $$run --def $(SIX)/eco/$(DESIGN).def --spares $(SIX)/eco/spare_cells.tsv \
	        --out $(SIX)/power/$$(basename $$run).rst ; \
	    echo "six_power_table: $(SIX)/power/$$(basename $$run).rst" ; \
	done

# The derivative's layout picture, reduced as the README's is
six_picture: six_layout
	$(SIX_MAKE) pictures PICTURE_DEF=$(SIX)/eco/$(DESIGN).def PICTURE_PNG=$(SIX)/pictures/$(DESIGN).png
	convert $(SIX)/pictures/$(DESIGN).png -resize 640x -colors 64 doc/images/$(SIX_NAME).png
