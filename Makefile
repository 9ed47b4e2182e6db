# ==============================================================================
# Makefile : woodbridge_trs synthesis, layout stages and checks
# ==============================================================================

DESIGN         := woodbridge_trs
THREADS        ?= 4
BUILD          := $(CURDIR)/build
FLOW_DIR       ?= flow
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# The configuration's name keys the own checks' rows in signoff/pending
CHECK_NAME     := $(shell python3 -c 'import pathlib, sys, tomllib; path = pathlib.Path(sys.argv[1]); \
                  print(tomllib.loads(path.read_text()).get("name", path.stem))' $(SIGNOFF_CONFIG))
export CHECK_NAME

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# ------------------------------------------------------------------ kit

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM           := RM_IHPSG13_1P_512x32_c2_bm_bist

TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF       := $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
LIB_SLOW       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW  := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP   := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST  := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
KIT_FILES      := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) \
                  $(SRAM_LIB_SLOW) $(SRAM_LIB_TYP) $(SRAM_LIB_FAST)
CELL_GDS       := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS       := $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds
GDS_TECH       := $(PLATFORM_DIR)/sg13g2.lyt
GDS_MAP        := $(PLATFORM_DIR)/sg13g2.map
# Cells of the SRAM's layout that the kit leaves empty on purpose
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# ------------------------------------------------------------------ design

SDC_FILE       := $(CURDIR)/constraints/$(DESIGN).sdc
UPF_FILE       := $(CURDIR)/constraints/$(DESIGN).upf
PIN_ORDER      := doc/interface.rst
DESIGN_JSON    := design.json
RTL_FILES       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

SYNTH_NETLIST  := $(BUILD)/synth/$(DESIGN).v
LAST_STAGE     := eco
PYTHON_EXE     ?= python3

export DESIGN_NAME := $(DESIGN)
export THREADS SDC_FILE UPF_FILE PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEF DONT_USE_CELLS
export LIB_SLOW LIB_TYP LIB_FAST SRAM_LIB_SLOW SRAM_LIB_TYP SRAM_LIB_FAST
export DESIGN_NETLIST := $(SYNTH_NETLIST)
export FLOW_DIR
export SIGNOFF_MODE := func

# A derivative's own layout settings, read by flow/settings.tcl
FLOW_SETTINGS  ?=
export FLOW_SETTINGS

.PHONY: all synth floorplan pdn place cts grt drt eco gds handoff early bench ci signoff pictures readme_picture pin_table tap_currents power_event power_table power_table_bad check_floorplan_bad check_floorplan check_domains check_route check_route_bad check_upf check_upf_bad clean FORCE
all: $(LAST_STAGE)

include tools/tools.mk
include tools/checks.mk

# ------------------------------------------------------------------ content stamps

# A stage depends on a stamp that holds the hash of its inputs. The stamp is
# rewritten only when the hash changes, so a stage reruns when the content of
# an input changes, never for a date alone.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(wildcard $(1))) ; echo 'files: $(1)' ; echo 'settings: $(2)' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "$(@D): inputs changed" ; fi
endef

# ------------------------------------------------------------------ synthesis

SYNTH_INPUTS    = $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES)
SYNTH_SETTINGS  = $(SYNTH_EFFORT) $(DONT_USE_CELLS)

synth: $(SYNTH_NETLIST)

$(BUILD)/synth/inputs.sha: FORCE
	$(call update_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no files" ; exit 1 ; }
	rm -rf $(@D)/stages $(@D)/counts
	printf '%s\n' $(RTL_FILES) > $(@D)/rtl_files.txt
	OUT_DIR=$(@D) RTL_LIST=$(@D)/rtl_files.txt SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log ; exit 1 ; }
	OUT_DIR=$(@D) RTL_LIST=$(@D)/rtl_files.txt SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_COUNT) > $(@D)/counts.log 2>&1 || { tail -30 $(@D)/counts.log ; exit 1 ; }
	@grep -h "FLOW-040" $(@D)/synth.log

# ------------------------------------------------------------------ layout stages

# Every stage reads the previous checkpoint (IN_DB) and writes its own into
# OUT_DIR. Settings and the pin order count for every stage.
LAYOUT_COMMON   = $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/domains.tcl $(FLOW_DIR)/check_domains.tcl $(SDC_FILE) $(UPF_FILE) $(PIN_ORDER) tools/tools.mk \
                  $(FLOW_SETTINGS)
floorplan_INPUTS = $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(LAYOUT_COMMON)
pdn_INPUTS       = $(BUILD)/floorplan/$(DESIGN).odb $(FLOW_DIR)/pdn.tcl $(LAYOUT_COMMON)
place_INPUTS     = $(BUILD)/pdn/$(DESIGN).odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl $(LAYOUT_COMMON)
cts_INPUTS       = $(BUILD)/place/$(DESIGN).odb $(FLOW_DIR)/cts.tcl $(LAYOUT_COMMON)
grt_INPUTS       = $(BUILD)/cts/$(DESIGN).odb $(FLOW_DIR)/grt.tcl $(LAYOUT_COMMON)
drt_INPUTS       = $(BUILD)/grt/$(DESIGN).odb $(FLOW_DIR)/drt.tcl $(LAYOUT_COMMON)
eco_INPUTS       = $(BUILD)/drt/$(DESIGN).odb $(FLOW_DIR)/eco.tcl $(LAYOUT_COMMON)
floorplan_FROM   =
pdn_FROM         = $(BUILD)/floorplan/$(DESIGN).odb
place_FROM       = $(BUILD)/pdn/$(DESIGN).odb
cts_FROM         = $(BUILD)/place/$(DESIGN).odb
grt_FROM         = $(BUILD)/cts/$(DESIGN).odb
drt_FROM         = $(BUILD)/grt/$(DESIGN).odb
eco_FROM         = $(BUILD)/drt/$(DESIGN).odb

# Placement and routing results depend on the thread count, so every
# layout stage runs on a fixed count whatever THREADS is.
LAYOUT_THREADS  := 8

define layout_stage
$(1): $(BUILD)/$(1)/$(DESIGN).odb

$(BUILD)/$(1)/inputs.sha: $$(filter $(BUILD)/%,$$($(1)_INPUTS)) FORCE
	$$(call update_stamp,$$($(1)_INPUTS),$$(THREADS))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	rm -f $$@
	OUT_DIR=$(BUILD)/$(1) IN_DB=$$($(1)_FROM) \
	    $$(PNR_RUN) -log $(BUILD)/$(1)/$(1).log $(FLOW_DIR)/$(1).tcl > /dev/null \
	    || { tail -30 $(BUILD)/$(1)/$(1).log ; exit 1 ; }
	@test -f $$@ || { echo "$(1): $(FLOW_DIR)/$(1).tcl wrote no $$@" ; exit 1 ; }
endef

$(eval $(call layout_stage,floorplan))
$(eval $(call layout_stage,pdn))
$(eval $(call layout_stage,place))
$(eval $(call layout_stage,cts))
$(eval $(call layout_stage,grt))
$(eval $(call layout_stage,drt))
$(eval $(call layout_stage,eco))

$(foreach stage,floorplan pdn place cts grt drt eco,$(BUILD)/$(stage)/inputs.sha $(BUILD)/$(stage)/$(DESIGN).odb): private override THREADS := $(LAYOUT_THREADS)

# DEF of the placed design, for early sign-off and pictures
place: $(BUILD)/place/$(DESIGN).def

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb
	IN_DB=$< DEF_OUT=$@ $(PNR_RUN) -log $(BUILD)/place/export.log $(EXPORT_SCRIPT) > /dev/null

# GDS of the routed design: the DEF of the last routing stage with the
# layouts of the cells and macros
gds: $(BUILD)/eco/$(DESIGN).gds
eco: $(BUILD)/eco/$(DESIGN).gds

$(BUILD)/eco/$(DESIGN).gds: $(BUILD)/eco/$(DESIGN).odb $(FLOW_DIR)/gds.py
	DEF_IN=$(BUILD)/eco/$(DESIGN).def GDS_OUT=$@ GDS_TECH=$(GDS_TECH) GDS_MAP=$(GDS_MAP) \
	    GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" GDS_CELLS="$(CELL_GDS) $(SRAM_GDS)" \
	    GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	    $(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(BUILD)/eco/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/gds.log ; exit 1 ; }

# Record of the ECO rounds, and the table of spare cells in the routed
# design, checked against the one that placement wrote
ECO_RECORD     := $(BUILD)/eco/eco_record.txt
SPARE_TABLE    := $(BUILD)/eco/spare_cells.tsv
SPARE_SUMMARY  := $(BUILD)/eco/spare_summary.txt
eco: $(ECO_RECORD) $(SPARE_TABLE)

$(ECO_RECORD): $(BUILD)/eco/$(DESIGN).odb $(FLOW_DIR)/eco_record.py
	python3 $(FLOW_DIR)/eco_record.py $(BUILD)/eco --out $@

$(SPARE_TABLE): $(BUILD)/eco/$(DESIGN).odb $(FLOW_DIR)/spare_table.tcl
	IN_DB=$< SPARE_PLACED=$(BUILD)/place/spares.tsv SPARE_TABLE=$@ SPARE_SUMMARY=$(SPARE_SUMMARY) \
	    $(PNR_RUN) -log $(BUILD)/eco/spare_table.log $(FLOW_DIR)/spare_table.tcl > /dev/null \
	    || { grep -h "^spare_table: " $(BUILD)/eco/spare_table.log ; exit 1 ; }
	grep -h "^spare_table: " $(BUILD)/eco/spare_table.log

# ------------------------------------------------------------------ hand-off

# Views for chip integration: a Liberty model for each mode and corner,
# each written in its own session, the LEF abstract, and the layout,
# netlist, parasitics and constraints of the routed design.
HANDOFF        := $(BUILD)/handoff
VIEW_MODES     := func off shift
VIEW_CORNERS   := slow typ fast
VIEW_LIB_slow  := $(LIB_SLOW) $(SRAM_LIB_SLOW) $(BUILD)/eco/$(DESIGN).slow.spef
VIEW_LIB_typ   := $(LIB_TYP) $(SRAM_LIB_TYP) $(BUILD)/eco/$(DESIGN).spef
VIEW_LIB_fast  := $(LIB_FAST) $(SRAM_LIB_FAST) $(BUILD)/eco/$(DESIGN).fast.spef
VIEW_FILES     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(DESIGN),.gds .def .v .spef .slow.spef .fast.spef)
HANDOFF_SPARES := $(HANDOFF)/$(DESIGN)_spares.tsv

VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
VIEW_CORNER_FILES := $(foreach corner,$(VIEW_CORNERS),$(corner) {$(VIEW_LIB_$(corner))})
VIEW_CHECKS    := check_view_sdc check_view_lef check_view_models check_upf

handoff: $(VIEW_FILES) $(HANDOFF)/$(DESIGN).lef $(HANDOFF_COPIES) $(VIEW_SDC_FILES) $(HANDOFF_SPARES)
	cp $(SDC_FILE) $(UPF_FILE) $(HANDOFF)/
	$(MAKE) -j $(THREADS) $(VIEW_CHECKS)
	@echo "handoff: $(words $(VIEW_FILES)) timing views, abstract, standalone constraints and routed design in $(HANDOFF)"

define view_rule
$(HANDOFF)/$(DESIGN)_$(1)_$(2).lib: $(BUILD)/eco/$(DESIGN).gds $(FLOW_DIR)/handoff.tcl $(MODEL_DERATES) $(SDC_FILE)
	mkdir -p $(HANDOFF)
	OUT_DIR=$(HANDOFF) IN_DB=$(BUILD)/eco/$(DESIGN).odb VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	    VIEW_LIB=$$(word 1,$$(VIEW_LIB_$(2))) VIEW_SRAM_LIB=$$(word 2,$$(VIEW_LIB_$(2))) \
	    VIEW_SPEF=$$(word 3,$$(VIEW_LIB_$(2))) VIEW_LEF=$(if $(filter func_typ,$(1)_$(2)),$(HANDOFF)/$(DESIGN).lef) \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)_$(2).log $(FLOW_DIR)/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF)/$(1)_$(2).log ; exit 1 ; }
	@test -s $$@ || { echo "handoff: no $$@" ; exit 1 ; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(mode),$(corner)))))

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN)_func_typ.lib
	@test -s $@ || { echo "handoff: no $@" ; exit 1 ; }

$(HANDOFF_COPIES): $(HANDOFF)/$(DESIGN)%: $(BUILD)/eco/$(DESIGN).gds
	mkdir -p $(HANDOFF)
	cp $(BUILD)/eco/$(DESIGN)$* $@

# The spare table, with the reach of its clusters
$(HANDOFF_SPARES): $(SPARE_TABLE)
	mkdir -p $(HANDOFF)
	cp $(SPARE_TABLE) $@
	cp $(SPARE_SUMMARY) $(HANDOFF)/$(DESIGN)_spares_summary.txt

# Standalone constraints of each mode, written from the routed layout with
# every corner loaded
$(VIEW_SDC_FILES): $(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/eco/$(DESIGN).gds $(FLOW_DIR)/handoff_sdc.tcl $(SDC_FILE)
	mkdir -p $(HANDOFF)/work
	OUT_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF)/work IN_DB=$(BUILD)/eco/$(DESIGN).odb VIEW_MODE=$* \
	    VIEW_CORNER_FILES='$(VIEW_CORNER_FILES)' \
	    $(PNR_RUN) -log $(HANDOFF)/$*_sdc.log $(FLOW_DIR)/handoff_sdc.tcl > /dev/null \
	    || { tail -20 $(HANDOFF)/$*_sdc.log ; exit 1 ; }
	@test -s $@ || { echo "handoff: no $@" ; exit 1 ; }

# ------------------------------------------------------------------ hand-off checks

# Each view is read back by a session that did not build it. The timer
# sessions are single-threaded, and the sub-make runs THREADS of them.
VIEW_CHECK_DIR := $(BUILD)/checks/views
STA_RUN        := sta -no_init -no_splash -exit
SLACK_REPORT   := $(BUILD)/signoff/slack/report.json
VIEW_READBACK   = VIEW_NETLIST=$(HANDOFF)/$(DESIGN).v VIEW_SPEF=$(HANDOFF)/$(DESIGN).slow.spef \
                  VIEW_DEF=$(HANDOFF)/$(DESIGN).def SIGNOFF_REPORT=$(SLACK_REPORT) \
                  SPARE_TABLE=$(HANDOFF)/$(DESIGN)_spares.tsv
VIEW_SPEF_slow := $(HANDOFF)/$(DESIGN).slow.spef
VIEW_SPEF_typ  := $(HANDOFF)/$(DESIGN).spef
VIEW_SPEF_fast := $(HANDOFF)/$(DESIGN).fast.spef
MODEL_CORNERS  := $(VIEW_CORNERS)
MODEL_CONTEXTS := start drive
MODEL_TABLES   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CORNERS),$(foreach context,$(MODEL_CONTEXTS),\
                  $(foreach side,block model,$(VIEW_CHECK_DIR)/models/$(side)_$(mode)_$(corner)_$(context).tsv))))

.PHONY: $(VIEW_CHECKS) $(addsuffix _bad,$(VIEW_CHECKS)) check_view_models_drive_bad check_view_sdc_spare_bad
bad_cases: $(addsuffix _bad,$(VIEW_CHECKS)) check_view_models_drive_bad check_view_models_stale_bad check_view_sdc_spare_bad

# Slack of the same layout from the sign-off command, against which the
# standalone constraints are read back
$(SLACK_REPORT): $(BUILD)/eco/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack --out $(BUILD)/signoff/slack

# $(1) mode, $(2) constraints, $(3) log: the check's own lines, and its PASS
sdc_readback = VIEW_MODE=$(1) VIEW_SDC=$(2) $(VIEW_READBACK) $(STA_RUN) $(FLOW_DIR)/check_view_sdc.tcl > $(3) 2>&1

check_view_sdc: $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK_DIR)/sdc_$(mode).log)

$(VIEW_CHECK_DIR)/sdc_%.log: $(HANDOFF)/$(DESIGN)_%.sdc $(SLACK_REPORT) $(HANDOFF_COPIES) $(HANDOFF_SPARES) $(FLOW_DIR)/check_view_sdc.tcl
	mkdir -p $(@D)
	$(call sdc_readback,$*,$<,$@.run) || { grep -h "^check_view_sdc: " $@.run ; exit 1 ; }
	grep -h "^check_view_sdc: " $@.run
	grep -q "^check_view_sdc: $*: PASS" $@.run && mv $@.run $@

# The func constraints without hclk must fail on unconstrained endpoints.
check_view_sdc_bad: $(HANDOFF)/$(DESIGN)_func.sdc $(SLACK_REPORT) $(HANDOFF_COPIES) $(HANDOFF_SPARES)
	mkdir -p $(VIEW_CHECK_DIR)/sdc_bad
	python3 tests/cases/view_sdc_bad/drop_clock.py hclk $< > $(VIEW_CHECK_DIR)/sdc_bad/$(DESIGN)_func.sdc
	if $(call sdc_readback,func,$(VIEW_CHECK_DIR)/sdc_bad/$(DESIGN)_func.sdc,$(VIEW_CHECK_DIR)/sdc_bad/run.log) ; then \
	    echo "check_view_sdc: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_view_sdc,$(VIEW_CHECK_DIR)/sdc_bad/run.log,tests/cases/view_sdc_bad/expected.txt)

# The func constraints with a spare flop missing from the spare table must
# fail on its unclocked register.
check_view_sdc_spare_bad: $(HANDOFF)/$(DESIGN)_func.sdc $(SLACK_REPORT) $(HANDOFF_COPIES) $(HANDOFF_SPARES)
	mkdir -p $(VIEW_CHECK_DIR)/sdc_spare_bad
	python3 tests/cases/view_sdc_spare_bad/drop_flop.py $(HANDOFF_SPARES) > $(VIEW_CHECK_DIR)/sdc_spare_bad/spares.tsv
	if VIEW_MODE=func VIEW_SDC=$< $(VIEW_READBACK) SPARE_TABLE=$(VIEW_CHECK_DIR)/sdc_spare_bad/spares.tsv \
	    $(STA_RUN) $(FLOW_DIR)/check_view_sdc.tcl > $(VIEW_CHECK_DIR)/sdc_spare_bad/run.log 2>&1 ; then \
	    echo "check_view_sdc: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_view_sdc,$(VIEW_CHECK_DIR)/sdc_spare_bad/run.log,tests/cases/view_sdc_spare_bad/expected.txt)

check_view_lef: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def checks/view_lef.py $(PIN_ORDER)
	mkdir -p $(VIEW_CHECK_DIR)
	python3 checks/view_lef.py $< $(HANDOFF)/$(DESIGN).def $(PIN_ORDER) | tee $(VIEW_CHECK_DIR)/lef.log

# The abstract without one VDD_SEED tap must fail.
check_view_lef_bad: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def checks/view_lef.py $(PIN_ORDER)
	mkdir -p $(VIEW_CHECK_DIR)/lef_bad
	python3 tests/cases/view_lef_bad/drop_tap.py VDD_SEED 2 $< > $(VIEW_CHECK_DIR)/lef_bad/$(DESIGN).lef
	if python3 checks/view_lef.py $(VIEW_CHECK_DIR)/lef_bad/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def $(PIN_ORDER) \
	    > $(VIEW_CHECK_DIR)/lef_bad/run.log 2>&1 ; then echo "check_view_lef: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_view_lef,$(VIEW_CHECK_DIR)/lef_bad/run.log,tests/cases/view_lef_bad/expected.txt)

# $(1) side, $(2) mode, $(3) corner, $(4) model, $(5) table, $(6) context
define model_table
VIEW_SIDE=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_CONTEXT=$(6) VIEW_SDC=$(HANDOFF)/$(DESIGN)_$(2).sdc \
	    LIB=$(word 1,$(VIEW_LIB_$(3))) SRAM_LIB=$(word 2,$(VIEW_LIB_$(3))) \
	    VIEW_NETLIST=$(HANDOFF)/$(DESIGN).v VIEW_SPEF=$(VIEW_SPEF_$(3)) VIEW_MODEL=$(4) OUT=$(5) \
	    $(STA_RUN) $(FLOW_DIR)/check_view_model.tcl > $(basename $(5)).log 2>&1 \
	    || { tail -5 $(basename $(5)).log ; exit 1 ; }
endef

define model_rule
$(VIEW_CHECK_DIR)/models/$(1)_$(2)_$(3)_$(4).tsv: $(HANDOFF)/$(DESIGN)_$(2).sdc $(HANDOFF)/$(DESIGN)_$(2)_$(3).lib \
        $(HANDOFF_COPIES) $(FLOW_DIR)/check_view_model.tcl
	mkdir -p $$(@D)
	$$(call model_table,$(1),$(2),$(3),$(HANDOFF)/$(DESIGN)_$(2)_$(3).lib,$$@,$(4))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CORNERS),$(foreach context,$(MODEL_CONTEXTS),\
    $(foreach side,block model,$(eval $(call model_rule,$(side),$(mode),$(corner),$(context)))))))

check_view_models: $(MODEL_TABLES) checks/view_models.py
	python3 checks/view_models.py $(MODEL_TABLES) | tee $(VIEW_CHECK_DIR)/models.log

# The func model at slow with the seed outputs 0.3 ns late must fail there.
check_view_models_bad: $(VIEW_CHECK_DIR)/models/block_func_slow_start.tsv $(HANDOFF)/$(DESIGN)_func_slow.lib
	mkdir -p $(VIEW_CHECK_DIR)/models_bad
	python3 tests/cases/view_models_bad/late_outputs.py seed_ 0.3 $(HANDOFF)/$(DESIGN)_func_slow.lib \
	    > $(VIEW_CHECK_DIR)/models_bad/$(DESIGN)_func_slow.lib
	$(call model_table,model,func,slow,$(VIEW_CHECK_DIR)/models_bad/$(DESIGN)_func_slow.lib,$(VIEW_CHECK_DIR)/models_bad/model_func_slow_start.tsv,start)
	if python3 checks/view_models.py $< $(VIEW_CHECK_DIR)/models_bad/model_func_slow_start.tsv \
	    > $(VIEW_CHECK_DIR)/models_bad/run.log 2>&1 ; then echo "check_view_models: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_view_models,$(VIEW_CHECK_DIR)/models_bad/run.log,tests/cases/view_models_bad/expected.txt)

# A listed miss under which no row fails must fail the check.
check_view_models_stale_bad: $(VIEW_CHECK_DIR)/models/block_func_slow_start.tsv \
        $(VIEW_CHECK_DIR)/models/model_func_slow_start.tsv
	mkdir -p $(VIEW_CHECK_DIR)/models_stale
	if PENDING_FILE=tests/cases/view_models_stale/pending python3 checks/view_models.py $^ \
	    > $(VIEW_CHECK_DIR)/models_stale/run.log 2>&1 ; then echo "check_view_models: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_view_models,$(VIEW_CHECK_DIR)/models_stale/run.log,tests/cases/view_models_stale/expected.txt)

# The func model at slow with the capacitance of its input pins cut to
# 1 fF passes at the table start and must fail at the constraints' drive.
DRIVE_BAD_DIR  := $(VIEW_CHECK_DIR)/models_drive_bad
DRIVE_BAD_LIB  := $(DRIVE_BAD_DIR)/$(DESIGN)_func_slow.lib

check_view_models_drive_bad: $(VIEW_CHECK_DIR)/models/block_func_slow_start.tsv \
        $(VIEW_CHECK_DIR)/models/block_func_slow_drive.tsv $(HANDOFF)/$(DESIGN)_func_slow.lib
	mkdir -p $(DRIVE_BAD_DIR)
	python3 tests/cases/view_models_drive_bad/bare_inputs.py 0.001 $(HANDOFF)/$(DESIGN)_func_slow.lib > $(DRIVE_BAD_LIB)
	$(call model_table,model,func,slow,$(DRIVE_BAD_LIB),$(DRIVE_BAD_DIR)/model_func_slow_start.tsv,start)
	$(call model_table,model,func,slow,$(DRIVE_BAD_LIB),$(DRIVE_BAD_DIR)/model_func_slow_drive.tsv,drive)
	python3 checks/view_models.py $(VIEW_CHECK_DIR)/models/block_func_slow_start.tsv \
	    $(DRIVE_BAD_DIR)/model_func_slow_start.tsv > $(DRIVE_BAD_DIR)/start.log 2>&1 \
	    || { echo "check_view_models: the bad case fails at the table start too, see $(DRIVE_BAD_DIR)/start.log" ; exit 1 ; }
	if python3 checks/view_models.py $(VIEW_CHECK_DIR)/models/block_func_slow_start.tsv \
	    $(VIEW_CHECK_DIR)/models/block_func_slow_drive.tsv \
	    $(DRIVE_BAD_DIR)/model_func_slow_start.tsv $(DRIVE_BAD_DIR)/model_func_slow_drive.tsv \
	    > $(DRIVE_BAD_DIR)/run.log 2>&1 ; then echo "check_view_models: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,check_view_models,$(DRIVE_BAD_DIR)/run.log,tests/cases/view_models_drive_bad/expected.txt)

# ------------------------------------------------------------------ UPF read-back

# The hand-off UPF is read by a timer session of its own on the hand-off
# netlist, and whole by a recorder of its commands. The bad case turns the
# high clamps' value to 0.
TIMER_RUN      := openroad -no_init -no_splash -exit
UPF_CHECK       = CLAMPS_LOW=104 CLAMPS_HIGH=2 NETLIST_IN=$(HANDOFF)/$(DESIGN).v SPARE_TABLE=$(SPARE_TABLE)

check_upf: $(HANDOFF)/$(DESIGN).v $(UPF_FILE) $(FLOW_DIR)/check_upf.tcl $(SPARE_TABLE)
	mkdir -p $(BUILD)/checks/upf
	$(UPF_CHECK) UPF_IN=$(UPF_FILE) OUT_DIR=$(BUILD)/checks/upf \
	    $(TIMER_RUN) $(FLOW_DIR)/check_upf.tcl > $(BUILD)/checks/upf/upf.log 2>&1 \
	    || { grep -h "check_upf: " $(BUILD)/checks/upf/upf.log ; exit 1 ; }
	grep -h "^check_upf: passed" $(BUILD)/checks/upf/upf.log

check_upf_bad: $(HANDOFF)/$(DESIGN).v $(UPF_FILE) $(FLOW_DIR)/check_upf.tcl $(SPARE_TABLE)
	mkdir -p $(BUILD)/checks/upf_bad
	sed -f tests/cases/upf_bad/edit.sed $(UPF_FILE) > $(BUILD)/checks/upf_bad/$(DESIGN).upf
	if $(UPF_CHECK) UPF_IN=$(BUILD)/checks/upf_bad/$(DESIGN).upf OUT_DIR=$(BUILD)/checks/upf_bad \
	    $(TIMER_RUN) $(FLOW_DIR)/check_upf.tcl > $(BUILD)/checks/upf_bad/upf.log 2>&1 ; then \
	    echo "check_upf: passed on a bad case" ; exit 1 ; fi
	grep -q -F -f tests/cases/upf_bad/expected.txt $(BUILD)/checks/upf_bad/upf.log \
	    || { echo "check_upf: the failure is not the expected one" ; exit 1 ; }
	echo "check_upf: fails as expected on tests/cases/upf_bad/"

# ------------------------------------------------------------------ pictures

PICTURE_DEF ?= $(BUILD)/place/$(DESIGN).def
PICTURE_PNG ?= $(BUILD)/pictures/$(DESIGN).png

pictures: $(PICTURE_DEF)
	mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(basename $(PICTURE_PNG)).log 2>&1 \
	    || { tail -20 $(basename $(PICTURE_PNG)).log ; exit 1 ; }

# The README's picture is the layout picture reduced to 64 colours.
readme_picture: pictures
	convert $(PICTURE_PNG) -resize 640x -colors 64 doc/images/$(DESIGN)_$(LAST_STAGE).png

# The pin table of the integration notes, from the routed DEF
PIN_TABLE      ?= doc/pins.rst

pin_table: $(BUILD)/eco/$(DESIGN).gds
	python3 $(FLOW_DIR)/pin_table.py $(BUILD)/eco/$(DESIGN).def --out $(PIN_TABLE)

# Each supply tap's current in the whole sign-off run's static drop analysis
SIGNOFF_IR ?= $(BUILD)/signoff/$(DESIGN)/ir

tap_currents: $(BUILD)/eco/$(DESIGN).gds
	python3 $(FLOW_DIR)/tap_currents.py $(BUILD)/eco/$(DESIGN).def $(SIGNOFF_IR)

# ------------------------------------------------------------------ power tables

# The reference event's power comes from its own configuration, run on a
# routed build with --only power. The tables read each run's power and
# activity with the routed DEF of the same layout.
POWER_RUNS     ?= $(BUILD)/signoff/$(DESIGN) $(BUILD)/signoff/$(DESIGN)_event
POWER_DEF      ?= $(BUILD)/eco/$(DESIGN).def
POWER_DIR      := $(BUILD)/power

power_event:
	signoff run signoff/$(DESIGN)_event.toml -j $(THREADS) --only power --out $(BUILD)/signoff/$(DESIGN)_event

power_table: $(SPARE_TABLE)
	mkdir -p $(POWER_DIR)
	for run in $(POWER_RUNS) ; do \
	    python3 $(FLOW_DIR)/power_table.py $$run --def $(POWER_DEF) --spares $(SPARE_TABLE) \
	        --out $(POWER_DIR)/$$(basename $$run).rst ; \
	    echo "power_table: $(POWER_DIR)/$$(basename $$run).rst" ; \
	done

# A power table cut off in its sixth line must stop the script.
power_table_bad:
	mkdir -p $(POWER_DIR)
	! python3 $(FLOW_DIR)/power_table.py tests/cases/power_table_bad --def $(POWER_DEF) > $(POWER_DIR)/bad.log 2>&1
	cat $(POWER_DIR)/bad.log
	grep -qF "$$(cat tests/cases/power_table_bad/expected.txt)" $(POWER_DIR)/bad.log

bad_cases: power_table_bad

# ------------------------------------------------------------------ checks

CHECK_DB ?= $(BUILD)/$(LAST_STAGE)/$(DESIGN).odb

check_floorplan: $(CHECK_DB) $(SPARE_TABLE)
	mkdir -p $(BUILD)/checks
	IN_DB=$(CHECK_DB) OUT_DIR=$(BUILD)/checks SPARE_TABLE=$(SPARE_TABLE) $(PNR_RUN) -log $(BUILD)/checks/floorplan.log \
	    $(FLOW_DIR)/check_floorplan.tcl

# The same check on a layout with one pin moved to the east edge must fail.
check_floorplan_bad: $(CHECK_DB) $(SPARE_TABLE)
	mkdir -p $(BUILD)/checks/bad
	! IN_DB=$(CHECK_DB) OUT_DIR=$(BUILD)/checks/bad SPARE_TABLE=$(SPARE_TABLE) CHECK_EDIT=tests/cases/floorplan_bad/move_pin.tcl \
	    $(PNR_RUN) -log $(BUILD)/checks/bad/floorplan.log $(FLOW_DIR)/check_floorplan.tcl
	grep -q "pin-sides    FAIL" $(BUILD)/checks/bad/check_floorplan.rpt

# Slack, router violations and wiring faults of the routed design, each
# failing unless signoff/pending lists it
ROUTE_DB ?= $(BUILD)/eco/$(DESIGN).odb

check_route: $(ROUTE_DB)
	mkdir -p $(BUILD)/checks
	IN_DB=$(ROUTE_DB) OUT_DIR=$(BUILD)/checks PENDING_FILE=signoff/pending $(PNR_RUN) \
	    -log $(BUILD)/checks/route.log $(FLOW_DIR)/check_route.tcl > /dev/null \
	    || { grep -h "^check_route: " $(BUILD)/checks/route.log ; exit 1 ; }
	grep -h "^check_route: " $(BUILD)/checks/route.log

# The same check with the clock asked for 150 MHz must fail on slack.
check_route_bad: $(ROUTE_DB)
	mkdir -p $(BUILD)/checks/bad && rm -f $(BUILD)/checks/bad/check_route.rpt
	! IN_DB=$(ROUTE_DB) OUT_DIR=$(BUILD)/checks/bad PENDING_FILE=signoff/pending \
	    CHECK_EDIT=tests/cases/route_bad/fast_clock.tcl $(PNR_RUN) \
	    -log $(BUILD)/checks/bad/route.log $(FLOW_DIR)/check_route.tcl > /dev/null
	grep -q "slack *FAIL" $(BUILD)/checks/bad/check_route.rpt

check_domains: $(CHECK_DB)
	mkdir -p $(BUILD)/checks
	IN_DB=$(CHECK_DB) OUT_DIR=$(BUILD)/checks $(PNR_RUN) -log $(BUILD)/checks/domains.log \
	    $(FLOW_DIR)/check_domains.tcl

include checks/checks.mk
include eco/eco.mk
include rev3/rev3.mk
include rev4/rev4.mk
include rev5/rev5.mk
include six_lanes/six_lanes.mk

# ------------------------------------------------------------------ formal proofs

# Each proof of formal/ runs in a folder of its own on a copy of the RTL.
# The RTL's own assertions use implications that the formal frontend cannot
# read, so their lines are blanked in the copy and every other line keeps
# its number. A bad case edits the copy with the sed scripts of its folder,
# each named after the RTL file that it edits, and must end in FAIL. Every
# run of the prover takes two threads, so the proofs run one at a time.
FORMAL_DIR     := $(BUILD)/formal
FORMAL_PROOFS  := merger_trailer lane0_current bist_hold l3_write_entry
FORMAL_BUDGET  ?= 900
FORMAL_STRIP   := /^[ \t]*a_[a-z0-9_]+[ \t]*:[ \t]*assert property/ { skip = 1 } \
                  { if (skip) { print "" ; if ($$0 ~ /\);[ \t]*$$/) skip = 0 } else print }

.PHONY: formal formal_bad
.NOTPARALLEL: formal formal_bad
bad_cases: formal_bad

formal: $(addprefix formal_,$(FORMAL_PROOFS))
formal_bad: $(addsuffix _bad,$(addprefix formal_,$(FORMAL_PROOFS)))

# $(1) folder, $(2) proof, $(3) folder of the bad case
define formal_run
	rm -rf $(1) && mkdir -p $(1)/rtl
	for file in $(RTL_FILES) ; do awk '$(FORMAL_STRIP)' $$file > $(1)/rtl/$$(basename $$file) ; done
	$(if $(3),for edit in $(3)/*.sed ; do \
	    target=$(1)/rtl/$$(basename $$edit .sed).sv ; cp $$target $$target.orig ; sed -i -f $$edit $$target ; \
	    ! cmp -s $$target $$target.orig || { echo "formal_$(2): $$edit changes nothing" ; exit 1 ; } ; done)
	cp formal/$(2).sby formal/$(2).sv formal/kit_cells.sv $(1)/
	cd $(1) && timeout $(FORMAL_BUDGET) sby -f $(2).sby > run.log 2>&1 || true
	grep -h "summary: \(engine_0 \|successful\|  failed\|Elapsed clock\)\|DONE" $(1)/run.log | sed 's/^SBY [0-9:]* //'
endef

define formal_rule
.PHONY: formal_$(1) formal_$(1)_bad

formal_$(1):
	$$(call formal_run,$(FORMAL_DIR)/$(1),$(1),)
	grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/$(1)/run.log \
	    || { echo "formal_$(1): no PASS, see $(FORMAL_DIR)/$(1)/run.log" ; exit 1 ; }

formal_$(1)_bad:
	$$(call formal_run,$(FORMAL_DIR)/bad/$(1),$(1),$(CASES)/formal_bad/$(1))
	grep -q "DONE (FAIL, rc=2)" $(FORMAL_DIR)/bad/$(1)/run.log \
	    || { echo "formal_$(1): no FAIL on a bad case, see $(FORMAL_DIR)/bad/$(1)/run.log" ; exit 1 ; }
	$$(call pnr_fails,formal_$(1),$(FORMAL_DIR)/bad/$(1)/run.log,$(CASES)/formal_bad/$(1)/expected.txt)
endef
$(foreach proof,$(FORMAL_PROOFS),$(eval $(call formal_rule,$(proof))))

# ------------------------------------------------------------------ sign-off

early: $(BUILD)/place/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff/early

BENCH_CHECKS ?= lock,design,bench

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# ------------------------------------------------------------------ bench bad cases

# Each case patches a copy of the RTL with one wrong behaviour and runs one
# test of the bench on it with the simulator. A case passes only when the
# run ends in BENCH FAIL and shows the line of the case's expected.txt.
BENCH_BAD_DIR   := $(BUILD)/checks/bench_bad
BENCH_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
LANE_BENCH_FILES = $(BENCH_FILES) tb/tb_lane_clock.sv
BENCH_BAD_CASES := lane_gate_late lane_gate_deal lane_gate_marks lane_gate_reset lane_gate_missing state_not_on \
                    loaded_early soft_restart soft_reset_ignored

# $(1) bench top, $(2) folder, $(3) bench files, $(4) plusargs, $(5) expected line
bench_fails = $(call BENCH_RUN,$(1),$(2),$(3),$(4)) || true ; \
	    if grep -q "^BENCH PASS" $(2)/sim.log ; then echo "check_bench: passed on a bad case, see $(2)/sim.log" ; exit 1 ; fi ; \
	    grep -q "^BENCH FAIL" $(2)/sim.log || { echo "check_bench: no verdict in $(2)/sim.log" ; exit 1 ; } ; \
	    grep -m 1 -h -F -f $(5) $(2)/sim.log \
	        || { echo "check_bench: the failure is not the expected one, see $(2)/sim.log" ; exit 1 ; } ; \
	    echo "check_bench: fails as expected on $(dir $(5))"

# $(1) case, $(2) bench top, $(3) bench files, $(4) plusargs
define bench_bad
.PHONY: check_bench_bad_$(1)
check_bench_bad_$(1):
	rm -rf $(BENCH_BAD_DIR)/$(1) && mkdir -p $(BENCH_BAD_DIR)/$(1)
	cp -r rtl $(BENCH_BAD_DIR)/$(1)/rtl
	patch -s -p1 -d $(BENCH_BAD_DIR)/$(1) < tests/cases/bench_bad/$(1)/rtl.patch
	$$(call bench_fails,$(2),$(BENCH_BAD_DIR)/$(1),$(3),$(4),tests/cases/bench_bad/$(1)/expected.txt)
endef

$(eval $(call bench_bad,lane_gate_late,tb_lane_clock,$$(LANE_BENCH_FILES),+test=cut +case=small))
$(eval $(call bench_bad,lane_gate_deal,tb_lane_clock,$$(LANE_BENCH_FILES),+test=cut +case=small))
$(eval $(call bench_bad,lane_gate_marks,tb_lane_clock,$$(LANE_BENCH_FILES),+test=cut +case=small))
$(eval $(call bench_bad,lane_gate_reset,tb_lane_clock,$$(LANE_BENCH_FILES),+test=cut +case=small +max_errors=100))
$(eval $(call bench_bad,lane_gate_missing,tb_lane_clock,$$(LANE_BENCH_FILES),+test=cut +case=small))
$(eval $(call bench_bad,state_not_on,tb_woodbridge_trs,$$(BENCH_FILES),+test=reset_all +case=small))
$(eval $(call bench_bad,loaded_early,tb_woodbridge_trs,$$(BENCH_FILES),+test=reset_alone +case=small))
$(eval $(call bench_bad,soft_restart,tb_woodbridge_trs,$$(BENCH_FILES),+test=config +case=small))
$(eval $(call bench_bad,soft_reset_ignored,tb_woodbridge_trs,$$(BENCH_FILES),+test=cut +case=small))

.PHONY: check_bench_bad
check_bench_bad: $(addprefix check_bench_bad_,$(BENCH_BAD_CASES))
bad_cases: check_bench_bad

# ------------------------------------------------------------------ sign-off of the routed design

# make signoff builds revision 5 of the five-lane block to GDS, runs the
# sign-off command whole on it and then the project's own checks on the
# same layout (rev5/rev5.mk); make six_signoff does the same for the
# six-lane derivative. rev4_signoff, rev3_signoff, signoff_1_3 and
# signoff_1_2 sign off the earlier five-lane releases: revision 4 (release
# 1.7), revision 3 (release 1.5), revision 2 on release 1.2's routed
# database, and release 1.2 itself. SIGNOFF_FLAGS=--record
# writes runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

.PHONY: signoff_1_3 signoff_1_2
signoff:
	$(MAKE) rev5_signoff

signoff_1_3:
	$(MAKE) eco LAST_STAGE=eco
	$(MAKE) base_check
	$(MAKE) rev2_synth rev2_eco rev2_layers
	$(MAKE) rev2_check
	signoff run $(REV2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)
	$(MAKE) rev2_checks rev2_function

signoff_1_2:
	$(MAKE) eco LAST_STAGE=eco
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_1_2
	$(MAKE) own_checks LAST_STAGE=eco

# ------------------------------------------------------------------ continuous integration

# The landing test, for both delivered blocks: revision 5's bench with
# coverage and mutants, its function checks and the event time at every
# lane count, synthesis, the flow at full size through detailed routing and
# the ECO rounds, the route check, early sign-off on the placed DEF, the
# floorplan targets and the hand-off views with their read-backs, with the
# own checks' bad cases; then the six-lane derivative in its own build
# folder. The own equivalence with the RTL runs alone (rev5/rev5.mk).
ci:
	$(MAKE) rev5_ci
	$(REV5_MAKE) check_route_bad
	$(REV5_MAKE) check_floorplan_spare_bad check_floorplan_room_bad check_stitch_bad check_scan_spare_bad
	$(REV5_MAKE) handoff
	$(MAKE) rev2_function
	$(MAKE) six_ci

# ------------------------------------------------------------------ housekeeping

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/grt \
	    $(BUILD)/drt $(BUILD)/eco $(BUILD)/checks \
	    $(BUILD)/equivalence $(BUILD)/pictures

FORCE:
