# ============================================================================
# eco.tcl : timing repair on the routed design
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

set block [ord::get_db_block]

proc extract {} {
  extract_corners $::env(OUT_DIR)/$::design_name.spef {slow fast}
}

proc save {} {
  global design_name fill_cells
  write_db $::env(OUT_DIR)/$design_name.odb
  write_def $::env(OUT_DIR)/$design_name.def
  write_verilog -remove_cells $fill_cells $::env(OUT_DIR)/$design_name.v
}

proc report_slack {when} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner, setup slack %.3f ns, hold slack %.3f ns" $when $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---------------------------------------------------------------- check
# The routed design is saved as it stands before extraction, which drops
# the router's patches. Each round of repair saves it again.
save
extract
report_slack "routed"

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts [expr {$round == 1 ? "eco: no setup or hold violation, the routed design is kept as it is" \
                            : "eco: no setup or hold violation left"}]
    break
  }
  report_checks -path_delay max -slack_max 0 -group_path_count 5 -format end
  report_checks -path_delay min -slack_max 0 -group_path_count 5 -format end

  # ---------------------------------------------------------------- repair
  # Cells are recorded first, so that the nets of every new, resized or
  # moved cell are routed again and all other cells stay where they are.
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0
  }
  repair_timing -hold -hold_margin $hold_margin

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  join_domains
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental

  # ---------------------------------------------------------------- route
  detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
  puts "eco: round $round, [detailed_route_num_drvs] router violations left"
  filler_placement $fill_cells
  join_physical_cells
  connect_supplies
  check_placement
  source $::env(FLOW_DIR)/check_domains.tcl
  save

  extract
  report_slack "round $round"
}
