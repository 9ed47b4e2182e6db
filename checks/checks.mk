# ==============================================================================
# checks.mk : targets of the project's own checks and their bad cases
# ==============================================================================

# The simulations run on CHECK_NETLIST, by default the netlist of the last
# stage's checkpoint. A netlist written by a stage itself is given with
# CHECK_NETLIST and the checkpoint of the same stage as CHECK_DB, since
# the seeder outputs are read from the checkpoint. Each check has a bad
# case in tests/cases/<name>_bad, and check_<name>_bad passes only when the
# check fails there with the line given in the case's expected.txt.
CHECK_DIR      := $(BUILD)/checks
CHECK_NETLIST  ?= $(CHECK_DIR)/netlist/$(DESIGN).v
CHECK_SPEF     ?= $(wildcard $(BUILD)/$(LAST_STAGE)/$(DESIGN).slow.spef)
SIM_VIEWS       = python3 checks/sim_views.py $(1) --top $(DESIGN) --lib $(LIB_SLOW) --lib $(SRAM_LIB_SLOW)
OWN_CHECKS     := check_scan check_xprop check_seed_off check_clamps check_bist check_clocks
CASES          := tests/cases
SPARE_CASES    := check_scan_spare_bad check_floorplan_spare_bad check_floorplan_room_bad check_stitch_bad

.PHONY: own_checks bad_cases $(OWN_CHECKS) $(addsuffix _bad,$(OWN_CHECKS)) check_clamps_buffer_bad $(SPARE_CASES)

own_checks: $(OWN_CHECKS)
bad_cases: $(addsuffix _bad,$(OWN_CHECKS)) check_clamps_buffer_bad $(SPARE_CASES)

# ------------------------------------------------------------------ netlists

# A netlist is written again when the checkpoint, its path or the edit
# changes, as the stages are.
$(CHECK_DIR)/netlist/inputs.sha: $(CHECK_DB) FORCE
	$(call update_stamp,$(CHECK_DB) $(EXPORT_SCRIPT),)

$(CHECK_DIR)/netlist/$(DESIGN).v: $(CHECK_DIR)/netlist/inputs.sha
	IN_DB=$(CHECK_DB) VERILOG_OUT=$@ $(PNR_RUN) -log $(@D)/export.log $(EXPORT_SCRIPT) > /dev/null

# $(1) name of the check, $(2) edit of its bad case
define bad_netlist
$(CHECK_DIR)/$(1)_bad/inputs.sha: $(CHECK_DB) FORCE
	$$(call update_stamp,$(CHECK_DB) $(2) $(FLOW_DIR)/edit_netlist.tcl,)

$(CHECK_DIR)/$(1)_bad/$(DESIGN).v: $(CHECK_DIR)/$(1)_bad/inputs.sha
	IN_DB=$(CHECK_DB) CHECK_EDIT=$(2) VERILOG_OUT=$$@ $$(PNR_RUN) -log $$(@D)/edit.log \
	    $(FLOW_DIR)/edit_netlist.tcl > /dev/null || { tail -5 $$(@D)/edit.log ; exit 1 ; }
endef

$(eval $(call bad_netlist,scan,$(CASES)/scan_bad/no_reset_bypass.tcl))
$(eval $(call bad_netlist,xprop,$(CASES)/xprop_bad/no_state_reset.tcl))
$(eval $(call bad_netlist,seed_off,$(CASES)/seed_off_bad/open_clamp.tcl))

# ------------------------------------------------------------------ verdicts

# $(1) bench, $(2) folder, $(3) netlist, $(4) check: the run must end with
# the check's own PASS line.
sim_passes = $(call SIM_RUN,$(1),$(2),$(3)) \
	    || { grep -m 40 -h "$(4): " $(2)/sim.log || true ; echo "$(4): failed, see $(2)/sim.log" ; exit 1 ; } ; \
	    grep -h "^$(4): " $(2)/sim.log | tail -30 ; \
	    grep -q "^$(4): PASS" $(2)/sim.log || { echo "$(4): no verdict in $(2)/sim.log" ; exit 1 ; }

# $(1) bench, $(2) folder, $(3) netlist, $(4) check, $(5) expected line: on a
# bad case the run must end with the check's FAIL line and show the line.
sim_fails = if $(call SIM_RUN,$(1),$(2),$(3)) ; then echo "$(4): passed on a bad case" ; exit 1 ; fi ; \
	    grep -m 12 -h "$(4): " $(2)/sim.log || true ; \
	    grep -q "$(4): FAIL" $(2)/sim.log || { echo "$(4): no FAIL verdict in $(2)/sim.log" ; exit 1 ; } ; \
	    grep -q -F -f $(5) $(2)/sim.log || { echo "$(4): the failure is not the expected one" ; exit 1 ; } ; \
	    echo "$(4): fails as expected on $(dir $(5))"

# $(1) check, $(2) log, $(3) expected line: the same for the layout checks,
# after a run that failed
pnr_fails = grep -h "^$(1): " $(2) || true ; \
	    grep -q -F -f $(3) $(2) || { echo "$(1): the failure is not the expected one, see $(2)" ; exit 1 ; } ; \
	    echo "$(1): fails as expected on $(dir $(3))"

# ------------------------------------------------------------------ scan shift

# $(1) folder, $(2) netlist. The flops of the spare table stay off the
# chains.
define scan_views
	mkdir -p $(1) && rm -f $(1)/*.svh $(1)/*.rpt $(1)/sim.log
	$(call SIM_VIEWS,chains) --netlist $(2) --out $(1) --spares $(SPARE_TABLE)
endef

check_scan: $(CHECK_NETLIST) $(SPARE_TABLE)
	$(call scan_views,$(CHECK_DIR)/scan,$<)
	$(call sim_passes,tb_scan_shift,$(CHECK_DIR)/scan,$<,check_scan)

check_scan_bad: $(CHECK_DIR)/scan_bad/$(DESIGN).v $(SPARE_TABLE)
	$(call scan_views,$(CHECK_DIR)/scan_bad,$<)
	$(call sim_fails,tb_scan_shift,$(CHECK_DIR)/scan_bad,$<,check_scan,$(CASES)/scan_bad/expected.txt)

# A functional flop taken off chain 0 must count as unchained beside the
# spares. The chain views fail before any simulation.
check_scan_spare_bad: $(CHECK_NETLIST) $(SPARE_TABLE)
	mkdir -p $(CHECK_DIR)/scan_spare_bad && rm -f $(CHECK_DIR)/scan_spare_bad/*.svh
	python3 $(CASES)/scan_spare_bad/unchain_flop.py $< $(DESIGN) $(LIB_SLOW) $(SRAM_LIB_SLOW) \
	    > $(CHECK_DIR)/scan_spare_bad/$(DESIGN).v
	if $(call SIM_VIEWS,chains) --netlist $(CHECK_DIR)/scan_spare_bad/$(DESIGN).v --out $(CHECK_DIR)/scan_spare_bad \
	    --spares $(SPARE_TABLE) > $(CHECK_DIR)/scan_spare_bad/views.log 2>&1 ; then \
	    echo "check_scan: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,sim_views,$(CHECK_DIR)/scan_spare_bad/views.log,$(CASES)/scan_spare_bad/expected.txt)

# ------------------------------------------------------------------ four-state after reset

check_xprop: $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)/xprop && rm -f $(CHECK_DIR)/xprop/sim.log
	$(call sim_passes,tb_xprop,$(CHECK_DIR)/xprop,$<,check_xprop)

check_xprop_bad: $(CHECK_DIR)/xprop_bad/$(DESIGN).v
	rm -f $(CHECK_DIR)/xprop_bad/sim.log
	$(call sim_fails,tb_xprop,$(CHECK_DIR)/xprop_bad,$<,check_xprop,$(CASES)/xprop_bad/expected.txt)

# ------------------------------------------------------------------ seeder off

# $(1) folder, $(2) netlist, $(3) edit of the checkpoint. The seeder
# outputs are listed by the clamp trace, which gives no verdict here.
define seed_off_views
	mkdir -p $(1) && rm -f $(1)/*.svh $(1)/seed_outputs.txt $(1)/sim.log
	IN_DB=$(CHECK_DB) OUT_DIR=$(1) CHECK_EDIT=$(3) CLAMP_VERDICT=0 $(PNR_RUN) \
	    -log $(1)/listing.log $(FLOW_DIR)/check_clamps.tcl > /dev/null || { tail -5 $(1)/listing.log ; exit 1 ; }
	$(call SIM_VIEWS,watch) --netlist $(2) --out $(1)
	$(call SIM_VIEWS,force) --netlist $(2) --out $(1) --seed-outputs $(1)/seed_outputs.txt
endef

check_seed_off: $(CHECK_NETLIST) $(CHECK_DB)
	$(call seed_off_views,$(CHECK_DIR)/seed_off,$<,)
	$(call sim_passes,tb_seed_off,$(CHECK_DIR)/seed_off,$<,check_seed_off)

check_seed_off_bad: $(CHECK_DIR)/seed_off_bad/$(DESIGN).v
	$(call seed_off_views,$(CHECK_DIR)/seed_off_bad,$<,$(CASES)/seed_off_bad/open_clamp.tcl)
	$(call sim_fails,tb_seed_off,$(CHECK_DIR)/seed_off_bad,$<,check_seed_off,$(CASES)/seed_off_bad/expected.txt)

# ------------------------------------------------------------------ clamp trace

check_clamps: $(CHECK_DB) $(SPARE_TABLE)
	mkdir -p $(CHECK_DIR)/clamps
	IN_DB=$(CHECK_DB) OUT_DIR=$(CHECK_DIR)/clamps SPARE_TABLE=$(SPARE_TABLE) \
	    $(PNR_RUN) -log $(CHECK_DIR)/clamps/clamps.log $(FLOW_DIR)/check_clamps.tcl > /dev/null || { grep -h "^check_clamps: " $(CHECK_DIR)/clamps/clamps.log ; exit 1 ; }
	grep -h "^check_clamps: " $(CHECK_DIR)/clamps/clamps.log
	grep -q "^check_clamps: passed" $(CHECK_DIR)/clamps/clamps.log

check_clamps_bad: $(CHECK_DB) $(SPARE_TABLE)
	mkdir -p $(CHECK_DIR)/clamps_bad
	if IN_DB=$(CHECK_DB) OUT_DIR=$(CHECK_DIR)/clamps_bad CHECK_EDIT=$(CASES)/clamps_bad/bypass_clamp.tcl \
	    SPARE_TABLE=$(SPARE_TABLE) $(PNR_RUN) -log $(CHECK_DIR)/clamps_bad/clamps.log $(FLOW_DIR)/check_clamps.tcl > /dev/null ; then \
	    echo "check_clamps: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_clamps,$(CHECK_DIR)/clamps_bad/clamps.log,$(CASES)/clamps_bad/expected.txt)

# A second case: an always-on buffer between a seeder driver and its clamp
check_clamps_buffer_bad: $(CHECK_DB) $(SPARE_TABLE)
	mkdir -p $(CHECK_DIR)/clamps_buffer_bad
	if IN_DB=$(CHECK_DB) OUT_DIR=$(CHECK_DIR)/clamps_buffer_bad CHECK_EDIT=$(CASES)/clamps_buffer_bad/aon_buffer.tcl \
	    SPARE_TABLE=$(SPARE_TABLE) $(PNR_RUN) -log $(CHECK_DIR)/clamps_buffer_bad/clamps.log $(FLOW_DIR)/check_clamps.tcl > /dev/null ; then \
	    echo "check_clamps: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_clamps,$(CHECK_DIR)/clamps_buffer_bad/clamps.log,$(CASES)/clamps_buffer_bad/expected.txt)

# ------------------------------------------------------------------ BIST

# $(1) folder, $(2) netlist, $(3) fault of the bad case
define bist_views
	mkdir -p $(1) && rm -f $(1)/*.svh $(1)/sim.log
	$(call SIM_VIEWS,macros) --netlist $(2) --out $(1) $(if $(3),--fault $(3))
endef

check_bist: $(CHECK_NETLIST)
	$(call bist_views,$(CHECK_DIR)/bist,$<,)
	$(call sim_passes,tb_bist,$(CHECK_DIR)/bist,$<,check_bist)

check_bist_bad: $(CHECK_NETLIST)
	$(call bist_views,$(CHECK_DIR)/bist_bad,$<,$(CASES)/bist_bad/stuck_bit.txt)
	$(call sim_fails,tb_bist,$(CHECK_DIR)/bist_bad,$<,check_bist,$(CASES)/bist_bad/expected.txt)

# ------------------------------------------------------------------ clock tree and utilization

check_clocks: $(CHECK_DB) $(SPARE_TABLE)
	mkdir -p $(CHECK_DIR)/clocks
	IN_DB=$(CHECK_DB) OUT_DIR=$(CHECK_DIR)/clocks CHECK_SPEF=$(CHECK_SPEF) SPARE_TABLE=$(SPARE_TABLE) \
	    $(PNR_RUN) -log $(CHECK_DIR)/clocks/clocks.log $(FLOW_DIR)/check_clocks.tcl > /dev/null || { grep -h "^check_clocks: " $(CHECK_DIR)/clocks/clocks.log ; exit 1 ; }
	grep -h "^check_clocks: " $(CHECK_DIR)/clocks/clocks.log
	grep -q "^check_clocks: passed" $(CHECK_DIR)/clocks/clocks.log

check_clocks_bad: $(CHECK_DB) $(SPARE_TABLE)
	mkdir -p $(CHECK_DIR)/clocks_bad
	if IN_DB=$(CHECK_DB) OUT_DIR=$(CHECK_DIR)/clocks_bad CHECK_EDIT=$(CASES)/clocks_bad/no_bus_clock.tcl CHECK_SPEF=$(CHECK_SPEF) \
	    SPARE_TABLE=$(SPARE_TABLE) $(PNR_RUN) -log $(CHECK_DIR)/clocks_bad/clocks.log $(FLOW_DIR)/check_clocks.tcl > /dev/null ; then \
	    echo "check_clocks: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_clocks,$(CHECK_DIR)/clocks_bad/clocks.log,$(CASES)/clocks_bad/expected.txt)

# ------------------------------------------------------------------ spare cells

# The floorplan check with the first flop of chain 0 taken off its chain
# must fail on the chains, the spares left out.
check_floorplan_spare_bad: $(CHECK_DB) $(SPARE_TABLE)
	mkdir -p $(CHECK_DIR)/floorplan_spare_bad && rm -f $(CHECK_DIR)/floorplan_spare_bad/*.rpt $(CHECK_DIR)/floorplan_spare_bad/*.log
	if IN_DB=$(CHECK_DB) OUT_DIR=$(CHECK_DIR)/floorplan_spare_bad SPARE_TABLE=$(SPARE_TABLE) \
	    CHECK_EDIT=$(CASES)/floorplan_spare_bad/unchain_flop.tcl $(PNR_RUN) \
	    -log $(CHECK_DIR)/floorplan_spare_bad/floorplan.log $(FLOW_DIR)/check_floorplan.tcl > /dev/null ; then \
	    echo "check_floorplan: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_floorplan,$(CHECK_DIR)/floorplan_spare_bad/floorplan.log,$(CASES)/floorplan_spare_bad/expected.txt)

# The floorplan check with the room limit set under release 1.1's own use
# must fail on it.
check_floorplan_room_bad: $(CHECK_DB) $(SPARE_TABLE)
	mkdir -p $(CHECK_DIR)/floorplan_room_bad && rm -f $(CHECK_DIR)/floorplan_room_bad/*.rpt $(CHECK_DIR)/floorplan_room_bad/*.log
	if IN_DB=$(CHECK_DB) OUT_DIR=$(CHECK_DIR)/floorplan_room_bad SPARE_TABLE=$(SPARE_TABLE) \
	    CHECK_SETTINGS=$(CASES)/floorplan_room_bad/settings.tcl $(PNR_RUN) \
	    -log $(CHECK_DIR)/floorplan_room_bad/floorplan.log $(FLOW_DIR)/check_floorplan.tcl > /dev/null ; then \
	    echo "check_floorplan: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_floorplan,$(CHECK_DIR)/floorplan_room_bad/floorplan.log,$(CASES)/floorplan_room_bad/expected.txt)

# Placement with a functional flop among the spare names must stop before
# it stitches the chains.
check_stitch_bad: $(BUILD)/pdn/$(DESIGN).odb
	mkdir -p $(CHECK_DIR)/stitch_bad
	if OUT_DIR=$(CHECK_DIR)/stitch_bad IN_DB=$(BUILD)/pdn/$(DESIGN).odb PLACE_EDIT=$(CASES)/stitch_bad/list_functional.tcl \
	    $(PNR_RUN) -log $(CHECK_DIR)/stitch_bad/place.log $(FLOW_DIR)/place.tcl > /dev/null ; then \
	    echo "place: passed on a bad case" ; exit 1 ; fi
	grep -h "^Error: " $(CHECK_DIR)/stitch_bad/place.log || true
	$(call pnr_fails,place,$(CHECK_DIR)/stitch_bad/place.log,$(CASES)/stitch_bad/expected.txt)
