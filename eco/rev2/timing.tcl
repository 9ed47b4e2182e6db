# ============================================================================
# timing.tcl : one mode's slack, whole block and changed logic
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

set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] \
  [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "is_clock"]

set mode $::env(TIMING_MODE)
set out  [open $::env(TIMING_OUT) w]

# ---------------------------------------------------------------- whole block
foreach corner {slow fast} {
  puts $out [format "%s\t%s\tblock\tsetup\t%.3f" $mode $corner [worst_slack -max -scene $corner]]
  puts $out [format "%s\t%s\tblock\thold\t%.3f" $mode $corner [worst_slack -min -scene $corner]]
}

# ---------------------------------------------------------------- changed logic
# The endpoints that revision 2 changes, and the paths from its register;
# a pin that the design lacks is left out, as the base lacks the register.
set points {
  {to   u_seed.u_merger.truncated$_DFF_PN0_/D}
  {to   u_seed.u_merger.truncated$_DFF_PN0_/SCD}
  {to   u_seed.u_merger.out_seed_data[61]$_DFFE_PP_/D}
  {to   u_seed.u_merger.out_seed_data[61]$_DFFE_PP_/SCD}
  {to   ahb_hrdata[0]}
  {to   ahb_hrdata[1]}
  {from u_seed.u_merger.truncated$_DFF_PN0_/CLK}
}
foreach point $points {
  lassign $point side name
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    continue
  }
  foreach {corner kind delay} {slow setup max fast hold min} {
    set paths [find_timing_paths -$side $pins -path_delay $delay -scene $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out [format "%s\t%s\t%s %s\t%s\tunconstrained" $mode $corner $side $name $kind]
      continue
    }
    set path [lindex $paths 0]
    puts $out [format "%s\t%s\t%s %s\t%s\t%.3f\t%s -> %s" $mode $corner $side $name $kind [expr {[$path slack] * 1e9}] \
      [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  }
}
close $out
