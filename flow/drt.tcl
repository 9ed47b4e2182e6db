# ============================================================================
# drt.tcl : detailed route, final DEF and netlist
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/domains.tcl

# ---------------------------------------------------------------- read
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
read_db $::env(IN_DB)

set ::env(SDC_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] \
  [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "is_clock"]
set_wire_corners {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ---------------------------------------------------------------- route
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# The router may add diodes of its own
join_physical_cells
connect_supplies
check_placement
source $::env(FLOW_DIR)/check_domains.tcl
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt

# ---------------------------------------------------------------- save
# Written before extraction, which drops the router's patches
write_db $::env(OUT_DIR)/$design_name.odb
write_def $::env(OUT_DIR)/$design_name.def
write_verilog -remove_cells $fill_cells $::env(OUT_DIR)/$design_name.v

# ---------------------------------------------------------------- report
extract_corners $::env(OUT_DIR)/$design_name.spef {slow fast}
report_design_area
report_wire_length -summary
foreach corner {slow fast} {
  puts [format "drt: %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "drt: $violations router violations left"
