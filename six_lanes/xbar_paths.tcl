# ============================================================================
# xbar_paths.tcl : worst arbiter and crossbar paths of the six-lane layout
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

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
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------- groups
# The round-robin masks close the one-cycle grant, the layer-3 macros'
# address and enable pins the bank address multiplexer, and the paths out
# of the masks and out of the macros' read data carry the grant and the hit
# back to the lanes.
set bank u_seed.u_l3_xbar.u_bank*
set groups [list \
  "grant into the round-robin masks"   -to   [get_pins -quiet $bank*rr_mask*/D] \
  "grant out of the round-robin masks" -from [get_pins -quiet $bank*rr_mask*/CLK] \
  "bank address multiplexer"           -to   [get_pins -quiet $bank*u_macro/A_ADDR*] \
  "bank enable"                        -to   [get_pins -quiet $bank*u_macro/A_MEN] \
  "layer-3 read data to the lanes"     -from [get_pins -quiet $bank*u_macro/A_CLK]]

set out [open $::env(PATHS_OUT) w]
puts $out [format "%-36s %-6s %-5s %8s  %s" group corner check slack "startpoint -> endpoint"]
foreach {label side pins} $groups {
  if {[llength $pins] == 0} {
    error "xbar_paths: no pins for $label"
  }
  foreach {corner kind delay} {slow setup max fast hold min} {
    set paths [find_timing_paths $side $pins -path_delay $delay -scene $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "xbar_paths: no $kind path for $label at $corner"
    }
    set path [lindex $paths 0]
    puts $out [format "%-36s %-6s %-5s %8.3f  %s -> %s" $label $corner $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
puts "xbar_paths: [expr {[llength $groups] / 3}] groups written to $::env(PATHS_OUT)"
