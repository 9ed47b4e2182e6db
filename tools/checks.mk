# ==============================================================================
# checks.mk : simulator commands of the netlist checks and the bench
# ==============================================================================

# ------------------------------------------------------------------ cell models

# The kit's own cell models, four-state and without their timing, and the
# behavioural SRAM model. They keep the order of flops behind a clock tree
# in poppy, which Icarus does not.
SIM_CELLS       = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_DEFINES    := +define+FUNCTIONAL -nospecify --timescale 1ns/1ps

# ------------------------------------------------------------------ run

# $(1) bench in checks/, $(2) folder with its includes, which takes the
# log, $(3) netlist. A run that passes its time budget is stopped and
# counts as failed.
SIM_BUDGET     ?= 300
SIM_RUN         = timeout $(SIM_BUDGET) $(SIM_TOOL) sim --top $(1) --threads $(THREADS) --seed 1 \
                  $(SIM_DEFINES) -I $(2) -I checks $(SIM_CELLS) $(3) checks/$(1).sv > $(2)/sim.log 2>&1

# $(1) bench top, $(2) folder with a patched copy of rtl/, which takes the
# log, $(3) bench files, $(4) plusargs. The bench runs from the repository
# root, where it finds its cases.
BENCH_RUN       = timeout $(SIM_BUDGET) $(SIM_TOOL) sim --top $(1) --threads $(THREADS) --seed 1 \
                  $(SIM_DEFINES) $(SIM_CELLS) $(patsubst rtl/%,$(2)/rtl/%,$(RTL_FILES)) $(3) $(4) > $(2)/sim.log 2>&1
