# ==============================================================================
# eco.mk : revision 2 of woodbridge_trs, a change of function in metal and
#          via layers only, on the routed database of release 1.2
# ==============================================================================

# Release 1.2's RTL, bench, cases and flow stay as they are, so that make
# rebuilds its routed database. Revision 2 is a copy of the sources under
# build/rev2/src with the patches of eco/rev2 applied, its own design
# description (eco/rev2/design.json), its own synthesis, and a scripted
# stage that rewires spare cells of the routed database of release 1.2.

REV2           := $(BUILD)/rev2
REV2_SRC       := $(REV2)/src
REV2_JSON      := eco/rev2/design.json
REV2_PATCHES   := eco/rev2/rtl.patch $(wildcard eco/rev2/bench.patch)
REV2_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV2_JSON)"))["files"]))' 2>/dev/null)
REV2_SYNTH     := $(REV2)/synth/$(DESIGN).v
REV2_BAD_CASES := eco/rev2/cases
REV2_COPIED    := rtl tb model formal
REV2_SRC_FILES  = $(wildcard rtl/*.sv tb/*.sv model/*.py formal/*) \
                  $(filter-out %_bad/%,$(wildcard tests/cases/*/*.mem)) tests/cases/README.rst

# The release 1.2 routed DEF, byte for byte: its SHA-256 from a clean build
# of commit 503fae0 (run R28), which runs R27 and R28 give in prefix.
BASE_DEF_SHA   := eco/base_def.sha256

# Revision 2's routed DEF, byte for byte: its SHA-256 from run R30's clean
# build of commit 63e21d1, which every later build has matched.
REV2_DEF_SHA   := eco/rev2_def.sha256

.PHONY: rev2_src rev2_synth base_check rev2_check

# ------------------------------------------------------------------ base

# Stops with a message when the routed DEF that make built is not release
# 1.2's.
BASE_DEF       ?= $(BUILD)/eco/$(DESIGN).def

base_check: $(BUILD)/eco/$(DESIGN).gds
	@want=$$(awk '{print $$1}' $(BASE_DEF_SHA)) ; have=$$(sha256sum $(BASE_DEF) | awk '{print $$1}') ; \
	if [ "$$want" != "$$have" ] ; then \
	    echo "base_check: the routed DEF $(BASE_DEF) is not release 1.2's" ; \
	    echo "base_check: SHA-256 $$have, release 1.2 has $$want ($(BASE_DEF_SHA))" ; exit 1 ; fi ; \
	echo "base_check: the routed DEF is release 1.2's (SHA-256 $$have)"

# Stops with a message when revision 2's routed DEF is not release 1.3's.
REV2_DEF       ?= $(BUILD)/rev2/eco/$(DESIGN).def

rev2_check: $(BUILD)/rev2/eco/$(DESIGN).gds
	@want=$$(awk '{print $$1}' $(REV2_DEF_SHA)) ; have=$$(sha256sum $(REV2_DEF) | awk '{print $$1}') ; \
	if [ "$$want" != "$$have" ] ; then \
	    echo "rev2_check: the routed DEF $(REV2_DEF) is not release 1.3's" ; \
	    echo "rev2_check: SHA-256 $$have, release 1.3 has $$want ($(REV2_DEF_SHA))" ; exit 1 ; fi ; \
	echo "rev2_check: the routed DEF is release 1.3's (SHA-256 $$have)"

# ------------------------------------------------------------------ sources

# The copy is made again when a patch, the design description or a copied
# file changes. The patched model writes every case again: those of
# release 1.2 must come out byte for byte as committed, and the new ones of
# revision 2 join them.
$(REV2)/src.sha: FORCE
	$(call update_stamp,$(REV2_PATCHES) $(REV2_JSON) $(REV2_SRC_FILES) eco/eco.mk,)

$(REV2_SRC)/done: $(REV2)/src.sha
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)/tests
	cp -r $(REV2_COPIED) $(REV2_SRC)/
	cp -r tests/cases $(REV2_SRC)/tests/cases
	for p in $(REV2_PATCHES) ; do patch -s -p1 -d $(REV2_SRC) < $$p || { echo "rev2_src: $$p does not apply" ; exit 1 ; } ; done
	find $(REV2_SRC) -name '*.orig' -delete
	mkdir -p $(REV2)/cases_written
	python3 $(REV2_SRC)/model/trs_model.py generate --out $(REV2)/cases_written > $(REV2)/cases_written.log
	for dir in $(filter-out %_bad,$(patsubst tests/cases/%/,%,$(dir $(wildcard tests/cases/*/sizes.mem)))) ; do \
	    diff -r -q tests/cases/$$dir $(REV2)/cases_written/$$dir \
	        || { echo "rev2_src: the revision 2 model changes release 1.2's case $$dir" ; exit 1 ; } ; done
	cp -r $(REV2)/cases_written/. $(REV2_SRC)/tests/cases/
	touch $@

rev2_src: $(REV2_SRC)/done

# ------------------------------------------------------------------ synthesis

# The flow's own synthesis on the changed RTL: this netlist is the change's
# files.synth, and the one that the edit is derived from.
$(REV2)/synth/inputs.sha: $(REV2_SRC)/done FORCE
	$(call update_stamp,$(REV2_JSON) $(REV2_RTL) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES),$(SYNTH_EFFORT) $(DONT_USE_CELLS))

$(REV2_SYNTH): $(REV2)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/counts
	printf '%s\n' $(REV2_RTL) > $(@D)/rtl_files.txt
	OUT_DIR=$(@D) RTL_LIST=$(@D)/rtl_files.txt SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log ; exit 1 ; }
	@grep -h "FLOW-040" $(@D)/synth.log

rev2_synth: $(REV2_SYNTH)

# ------------------------------------------------------------------ layout

# The edit of eco/rev2/edit.tsv on release 1.2's routed database: spares
# renamed and wired, the changed nets routed again, then extraction and
# timing. Nothing is placed, so cells and fill stay where they are.
REV2_ECO       := $(REV2)/eco
REV2_EDIT      := eco/rev2/edit.tsv
REV2_STAGE     := eco/rev2/apply.tcl
REV2_DB        := $(REV2_ECO)/$(DESIGN).odb
REV2_INPUTS     = $(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).def $(SPARE_TABLE) $(REV2_EDIT) $(REV2_STAGE) \
                  $(LAYOUT_COMMON) $(BASE_DEF_SHA)

.PHONY: rev2_eco rev2

$(REV2_ECO)/inputs.sha: $(BUILD)/eco/$(DESIGN).gds $(SPARE_TABLE) FORCE
	$(call update_stamp,$(REV2_INPUTS),$(LAYOUT_THREADS))

$(REV2_DB): $(REV2_ECO)/inputs.sha
	$(MAKE) --no-print-directory base_check
	rm -f $@
	OUT_DIR=$(REV2_ECO) IN_DB=$(BUILD)/eco/$(DESIGN).odb EDIT_LIST=$(REV2_EDIT) SPARE_TABLE=$(SPARE_TABLE) \
	    $(PNR_RUN) -log $(REV2_ECO)/apply.log $(REV2_STAGE) > /dev/null \
	    || { grep -h "^apply: " $(REV2_ECO)/apply.log | tail -30 ; tail -5 $(REV2_ECO)/apply.log ; exit 1 ; }
	grep -h "^apply: [0-9]\|^apply: .*corner\|^apply: .*violations" $(REV2_ECO)/apply.log
	@test -f $@ || { echo "rev2: $(REV2_STAGE) wrote no $@" ; exit 1 ; }

$(REV2_ECO)/$(DESIGN).gds: $(REV2_DB) $(FLOW_DIR)/gds.py
	DEF_IN=$(REV2_ECO)/$(DESIGN).def GDS_OUT=$@ GDS_TECH=$(GDS_TECH) GDS_MAP=$(GDS_MAP) \
	    GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" GDS_CELLS="$(CELL_GDS) $(SRAM_GDS)" \
	    GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	    $(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(REV2_ECO)/gds.log 2>&1 \
	    || { tail -20 $(REV2_ECO)/gds.log ; exit 1 ; }

$(REV2_ECO)/inputs.sha $(REV2_DB): private override THREADS := $(LAYOUT_THREADS)

# ------------------------------------------------------------------ spare table and record

# The spare table after the edit: placement's list less the used spares,
# checked on the changed layout by the same script as release 1.2's.
REV2_SPARE_PLACED := $(REV2_ECO)/spares_placed.tsv
REV2_SPARE_TABLE  := $(REV2_ECO)/spare_cells.tsv
REV2_SPARE_SUMMARY := $(REV2_ECO)/spare_summary.txt

$(REV2_SPARE_PLACED): $(BUILD)/place/spares.tsv $(REV2_EDIT)
	awk -F'\t' 'NR == FNR { if ($$1 == "use") used[$$2] = 1 ; next } !($$NF in used)' $(REV2_EDIT) $< > $@
	@echo "rev2: $$(grep -c . $<) lines in placement's spare list, $$(grep -c . $@) after the edit"

$(REV2_SPARE_TABLE): $(REV2_DB) $(REV2_SPARE_PLACED) $(FLOW_DIR)/spare_table.tcl
	IN_DB=$(REV2_DB) SPARE_PLACED=$(REV2_SPARE_PLACED) SPARE_TABLE=$@ SPARE_SUMMARY=$(REV2_SPARE_SUMMARY) \
	    $(PNR_RUN) -log $(REV2_ECO)/spare_table.log $(FLOW_DIR)/spare_table.tcl > /dev/null \
	    || { grep -h "^spare_table: " $(REV2_ECO)/spare_table.log ; exit 1 ; }
	grep -h "^spare_table: " $(REV2_ECO)/spare_table.log

# Each mode's slack on release 1.2 and on revision 2, whole block and
# changed logic, from the stage's own extraction
REV2_TIMING    := $(foreach side,base rev2,$(foreach mode,func off shift,$(REV2)/timing/$(side)_$(mode).tsv))
TIMING_DB_base := $(BUILD)/eco/$(DESIGN)
TIMING_DB_rev2 := $(REV2_ECO)/$(DESIGN)

define rev2_timing_rule
$(REV2)/timing/$(1)_$(2).tsv: $(TIMING_DB_$(1)).odb eco/rev2/timing.tcl $(SDC_FILE)
	mkdir -p $$(@D)
	IN_DB=$(TIMING_DB_$(1)).odb SPEF_SLOW=$(TIMING_DB_$(1)).slow.spef SPEF_FAST=$(TIMING_DB_$(1)).fast.spef \
	    TIMING_MODE=$(2) TIMING_OUT=$$@.run $$(PNR_RUN) -log $$(basename $$@).log eco/rev2/timing.tcl > /dev/null \
	    || { tail -5 $$(basename $$@).log ; exit 1 ; }
	mv $$@.run $$@
endef
$(foreach side,base rev2,$(foreach mode,func off shift,$(eval $(call rev2_timing_rule,$(side),$(mode)))))

$(REV2_TIMING): private override THREADS := 2

# The edit, the nets routed and moved, and the slack before and after
REV2_RECORD    := $(REV2_ECO)/eco_record.txt

.PHONY: rev2_record
rev2_record: $(REV2_RECORD)

$(REV2_RECORD): $(REV2_DB) $(REV2_TIMING) eco/rev2_record.py
	python3 eco/rev2_record.py --base-def $(BUILD)/eco/$(DESIGN).def --eco $(REV2_ECO) --timing $(REV2)/timing --out $@

rev2_eco: $(REV2_ECO)/$(DESIGN).gds $(REV2_SPARE_TABLE) $(REV2_RECORD)

# ------------------------------------------------------------------ derivation

# The cones of the changed points matched to release 1.2's routed netlist,
# with the functions that the edit taps, each compared exactly on its
# support. eco/rev2/cones.txt is this report, committed with its generator.
M              := u_seed.u_merger
A              := u_ahb_regs
REV2_SENT       = $(subst $(space), & ,$(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,v('$(M).seeds_sent[$(bit)]')))
REV2_INDEX      = $(subst $(space), & ,$(foreach bit,0 1 2 3 4 5 6 7 8 9,~v('$(A).data_index[$(bit)]')))
space          := $(subst ,, )
REV2_ACCEPT     = v('$(M).out_seed_valid') & v('u_port_out.ready_q')
REV2_FINDS      = --find "seed_accept=$(REV2_ACCEPT) & ~v('$(M).out_seed_data[63]')" \
                  --find "trailer_accept=$(REV2_ACCEPT) & v('$(M).out_seed_data[63]')" \
                  --find "count_full=$(REV2_SENT)" \
                  --find "count_or_clear=($(REV2_ACCEPT) & ~v('$(M).out_seed_data[63]') & ~($(REV2_SENT))) | ($(REV2_ACCEPT) & v('$(M).out_seed_data[63]'))" \
                  --find "trailer_load=v('$(M).trailer_due') & ~v('$(M).out_seed_valid')" \
                  --find "data_read=v('$(A).data_read')" \
                  --find "index_zero=$(REV2_INDEX)" \
                  --find "id_read=v('$(A).data_read') & $(REV2_INDEX)"

.PHONY: rev2_cones
rev2_cones: $(REV2_SYNTH) $(BUILD)/eco/$(DESIGN).gds eco/cones.py
	python3 eco/cones.py --base $(patsubst $(CURDIR)/%,%,$(BUILD)/eco/$(DESIGN).v) \
	    --changed $(patsubst $(CURDIR)/%,%,$(REV2_SYNTH)) --lib $(LIB_SLOW) \
	    --point '$(M).truncated/D' --point '$(M).out_seed_data[61]/D' --point 'ahb_hrdata[0]' --point 'ahb_hrdata[1]' \
	    $(REV2_FINDS) --out eco/rev2/cones.txt
	grep -c "" eco/rev2/cones.txt

# ------------------------------------------------------------------ equivalence

# Revision 2's routed netlist against its changed RTL, with the job of
# release 1.2. The hints are those of release 1.2's synthesis, which made
# every cell but the used spares.
REV2_EQUIV     := $(REV2)/equivalence

.PHONY: rev2_equivalence
rev2_equivalence: $(REV2_EQUIV)/verdict.txt

$(REV2_EQUIV)/inputs.sha: $(REV2_DB) $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$(REV2_JSON) $(REV2_RTL) $(REV2_DB) $(SYNTH_NETLIST) $(EQUIV_JOB) $(EXPORT_SCRIPT) tools/remove_outputs.py tools/tools.mk,$(EQUIV_BUDGET) $(THREADS))

$(REV2_EQUIV)/verdict.txt: $(REV2_EQUIV)/inputs.sha
	rm -rf $(REV2_EQUIV)/in $(REV2_EQUIV)/report.json $(REV2_EQUIV)/*.log
	mkdir -p $(REV2_EQUIV)/in
	IN_DB=$(REV2_DB) VERILOG_OUT=$(REV2_EQUIV)/in/layout.v \
	    $(PNR_RUN) -log $(REV2_EQUIV)/export.log $(EXPORT_SCRIPT) > /dev/null
	$(EQUIV_STRIP) $(REV2_EQUIV)/in/layout.v $(REV2_EQUIV)/in/netlist.v $(DESIGN) $(EQUIV_STRIPPED)
	rm $(REV2_EQUIV)/in/layout.v
	$(EQUIV_REF) --findings $(REV2_EQUIV)/in/reference.findings -o $(REV2_EQUIV)/in/reference.v \
	    $(REV2_RTL) > $(REV2_EQUIV)/reference.log 2>&1 || { tail -20 $(REV2_EQUIV)/reference.log ; exit 1 ; }
	cp -rl $(BUILD)/synth/stages $(REV2_EQUIV)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|g' \
	    -e 's|@LIB_SLOW@|$(realpath $(LIB_SLOW))|' \
	    -e 's|@SRAM_LIB_SLOW@|$(realpath $(SRAM_LIB_SLOW))|' \
	    -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $(EQUIV_JOB) > $(REV2_EQUIV)/job.yaml
	cd $(realpath $(REV2_EQUIV)) && $(EQUIV_RUN) > run.log 2>&1 \
	    || { grep -h "Verdict" run.log ; echo "rev2: the equivalence job failed, see $(REV2_EQUIV)/run.log" ; exit 1 ; }
	grep -h "Verdict" $(REV2_EQUIV)/run.log | tee $@

# ------------------------------------------------------------------ own checks and hand-off

# The own checks and the hand-off of release 1.2's rules, run by a second
# make whose build folder holds links to revision 2's layout files in eco/.
# Those files are taken as they are (-o), so that the second make never
# rebuilds them from stages that it lacks; make passes -o to no deeper
# make, so each target is named to the second make itself.
REV2_VIEW      := $(REV2)/view
REV2_CONFIG    := signoff/$(DESIGN)_rev2.toml
REV2_LINKED    := $(addprefix $(DESIGN),.odb .gds .def .v .spef .slow.spef .fast.spef) spare_cells.tsv spare_summary.txt
REV2_MAKE       = $(MAKE) --no-print-directory BUILD=$(REV2_VIEW) SIGNOFF_CONFIG=$(REV2_CONFIG) \
                  $(foreach file,$(REV2_LINKED),-o $(REV2_VIEW)/eco/$(file))
REV2_HANDOFF    = $(patsubst $(BUILD)/%,$(REV2_VIEW)/%,$(VIEW_FILES) $(HANDOFF)/$(DESIGN).lef $(HANDOFF_COPIES) \
                  $(VIEW_SDC_FILES) $(HANDOFF_SPARES))

.PHONY: rev2_checks rev2_handoff rev2_layers rev2_view

rev2_view: $(REV2_ECO)/$(DESIGN).gds $(REV2_SPARE_TABLE)
	rm -rf $(REV2_VIEW)/eco && mkdir -p $(REV2_VIEW)/eco
	for file in $(REV2_LINKED) ; do ln -s $(REV2_ECO)/$$file $(REV2_VIEW)/eco/$$file ; done

rev2_checks: rev2_view
	$(REV2_MAKE) own_checks check_floorplan

rev2_handoff: rev2_view
	$(REV2_MAKE) -j $(THREADS) $(REV2_HANDOFF)
	cp $(SDC_FILE) $(UPF_FILE) $(REV2_VIEW)/handoff/
	$(REV2_MAKE) -j $(THREADS) $(VIEW_CHECKS)
	@echo "rev2: hand-off views of revision 2 in $(REV2_VIEW)/handoff"

# Mask layers of revision 2 against release 1.2's GDS: every base layer
# and cell instance must be the same.
REV2_LAYERS    := $(REV2)/gds_layers.tsv

rev2_layers: $(REV2_LAYERS)

$(REV2_LAYERS): $(BUILD)/eco/$(DESIGN).gds $(REV2_ECO)/$(DESIGN).gds eco/gds_layers.py
	$(PYTHON_EXE) eco/gds_layers.py $(BUILD)/eco/$(DESIGN).gds $(REV2_ECO)/$(DESIGN).gds \
	    --layers $(PLATFORM_DIR)/sg13g2.lyp --out $@.run
	mv $@.run $@

# ------------------------------------------------------------------ bad cases

# Each check of revision 2 must fail on a bad input of eco/rev2/cases: the
# base check on a DEF with one cell moved, the stage on an edit that loads
# a full net, the layer comparison on a GDS with a shape added on Activ,
# and the record on a base DEF with one cell moved.
REV2_BAD       := $(REV2)/bad
REV2_BAD_DEF   := $(REV2_BAD)/moved_cell.def

.PHONY: rev2_bad_cases base_check_bad rev2_check_bad rev2_edit_bad rev2_layers_bad rev2_record_bad
rev2_bad_cases: base_check_bad rev2_check_bad rev2_edit_bad rev2_layers_bad rev2_record_bad

$(REV2_BAD_DEF): $(BUILD)/eco/$(DESIGN).gds $(REV2_BAD_CASES)/base_check_bad/move_cell.sed
	mkdir -p $(@D)
	sed -f $(REV2_BAD_CASES)/base_check_bad/move_cell.sed $(BUILD)/eco/$(DESIGN).def > $@
	! cmp -s $@ $(BUILD)/eco/$(DESIGN).def || { echo "rev2: $(REV2_BAD_CASES)/base_check_bad/move_cell.sed changes nothing" ; exit 1 ; }

base_check_bad: $(REV2_BAD_DEF)
	if $(MAKE) --no-print-directory base_check BASE_DEF=$< > $(REV2_BAD)/base_check.log 2>&1 ; then \
	    echo "base_check: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,base_check,$(REV2_BAD)/base_check.log,$(REV2_BAD_CASES)/base_check_bad/expected.txt)

# Revision 2's check on release 1.2's routed DEF must fail.
rev2_check_bad: $(BUILD)/rev2/eco/$(DESIGN).gds
	mkdir -p $(REV2_BAD)
	if $(MAKE) --no-print-directory rev2_check REV2_DEF=$(BUILD)/eco/$(DESIGN).def > $(REV2_BAD)/rev2_check.log 2>&1 ; then \
	    echo "rev2_check: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,rev2_check,$(REV2_BAD)/rev2_check.log,eco/cases/rev2_check_bad/expected.txt)

rev2_edit_bad: $(BUILD)/eco/$(DESIGN).gds $(REV2_BAD_CASES)/edit_bad/edit.tsv
	mkdir -p $(REV2_BAD)/edit
	if OUT_DIR=$(REV2_BAD)/edit IN_DB=$(BUILD)/eco/$(DESIGN).odb EDIT_LIST=$(REV2_BAD_CASES)/edit_bad/edit.tsv \
	    SPARE_TABLE=$(SPARE_TABLE) $(PNR_RUN) -log $(REV2_BAD)/edit/apply.log $(REV2_STAGE) > /dev/null ; then \
	    echo "apply: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,apply,$(REV2_BAD)/edit/apply.log,$(REV2_BAD_CASES)/edit_bad/expected.txt)

rev2_layers_bad: $(REV2_ECO)/$(DESIGN).gds $(REV2_BAD_CASES)/layers_bad/add_shape.py
	mkdir -p $(REV2_BAD)
	$(PYTHON_EXE) $(REV2_BAD_CASES)/layers_bad/add_shape.py $(REV2_ECO)/$(DESIGN).gds $(REV2_BAD)/added_shape.gds
	if $(PYTHON_EXE) eco/gds_layers.py $(BUILD)/eco/$(DESIGN).gds $(REV2_BAD)/added_shape.gds \
	    --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(REV2_BAD)/gds_layers.tsv > $(REV2_BAD)/gds_layers.log 2>&1 ; then \
	    echo "gds_layers: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,gds_layers,$(REV2_BAD)/gds_layers.log,$(REV2_BAD_CASES)/layers_bad/expected.txt)

rev2_record_bad: $(REV2_BAD_DEF) $(REV2_RECORD)
	if python3 eco/rev2_record.py --base-def $(REV2_BAD_DEF) --eco $(REV2_ECO) --timing $(REV2)/timing \
	    --out $(REV2_BAD)/eco_record.txt > $(REV2_BAD)/record.log 2>&1 ; then \
	    echo "rev2_record: passed on a bad case" ; exit 1 ; fi
	$(call pnr_fails,rev2_record,$(REV2_BAD)/record.log,$(REV2_BAD_CASES)/record_bad/expected.txt)

# ------------------------------------------------------------------ reference event

# Power of the reference event on revision 2's layout, and the power tables
# of both of its power runs (make signoff's and this one)
.PHONY: rev2_power_event rev2_power_table
rev2_power_event: $(REV2_ECO)/$(DESIGN).gds
	signoff run signoff/$(DESIGN)_rev2_event.toml -j $(THREADS) --only power --out $(BUILD)/signoff/$(DESIGN)_rev2_event

rev2_power_table: $(REV2_SPARE_TABLE)
	mkdir -p $(REV2)/power
	for run in $(BUILD)/signoff/$(DESIGN) $(BUILD)/signoff/$(DESIGN)_rev2_event ; do \
	    python3 $(FLOW_DIR)/power_table.py $$run --def $(REV2_ECO)/$(DESIGN).def --spares $(REV2_SPARE_TABLE) \
	        --out $(REV2)/power/$$(basename $$run).rst ; \
	    echo "rev2_power_table: $(REV2)/power/$$(basename $$run).rst" ; \
	done

# ------------------------------------------------------------------ landing test

# Revision 2 on the base that make built: its bench, proof, model and their
# bad cases, the edit, the frozen check of the sign-off command, the mask
# layers, the equivalence of the changed netlist with the changed RTL, and
# the bad cases of the edit's own checks
.PHONY: rev2_ci
rev2_ci:
	$(MAKE) base_check
	$(MAKE) rev2_synth
	signoff run $(REV2_CONFIG) -j $(THREADS) --only design,bench --out $(BUILD)/signoff/rev2_bench
	$(MAKE) rev2_function
	$(MAKE) rev2_eco rev2_layers
	$(MAKE) rev2_check
	signoff run $(REV2_CONFIG) -j $(THREADS) --only frozen --out $(BUILD)/signoff/rev2_frozen
	$(MAKE) rev2_equivalence
	$(MAKE) rev2_bad_cases

bad_cases: rev2_bad_cases rev2_formal_bad rev2_bench_bad rev2_selftest_bad

include eco/rev2_function.mk
