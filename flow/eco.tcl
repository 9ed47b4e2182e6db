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

# ---------------------------------------------------------------- record
# Each round keeps the DEF it starts from, its worst hold paths at the fast
# corner before and after, and the cells it adds; flow/eco_record.py then
# names every net whose wiring changed between the DEFs, since the router
# also moves neighbours and clock trunks that the repair did not touch.
proc keep_def {name} {
  file copy -force $::env(OUT_DIR)/$::design_name.def $::env(OUT_DIR)/$name.def
}

proc report_hold {name} {
  report_checks -path_delay min -scene fast -group_path_count 20 -format end -digits 3 \
    > $::env(OUT_DIR)/$name.hold.rpt
}

# ---------------------------------------------------------------- check
# The routed design is saved as it stands before extraction, which drops
# the router's patches. Each round of repair saves it again. A round runs
# while setup misses or fast-corner hold lies under the flow's margin at
# any endpoint, or a pin breaks its capacitance or slew limit, in the one
# constraint set that holds the func and shift paths (scan enable free),
# and at most eco_rounds times.
proc electrical_violations {} {
  return [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
}

save
keep_def round_0
extract
report_slack "routed"
report_hold round_0

# Setup is repaired toward 0.1 ns and taken from 0.05 ns, since the
# sign-off's extraction and timer can read less than the flow's (0.022 ns
# less on a layout of run R38). Repair aimed at 0.05 ns gained less.
set eco_setup_aim    0.1
set eco_setup_margin 0.05

set record [open $::env(OUT_DIR)/eco_rounds.tsv w]
puts $record [join {round setup_slow hold_fast cells_added nets_destroyed router_violations} "\t"]
set rounds_run 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min -scene fast]
  set electrical  [electrical_violations]
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= $hold_margin && $electrical == 0} {
    puts [expr {$round == 1 ? "eco: setup and hold within their margins, the routed design is kept as it is" \
                            : "eco: setup and hold within their margins after round [expr {$round - 1}]"}]
    break
  }
  if {$electrical > 0} {
    puts "eco: round $round, $electrical pins over their capacitance or slew limit"
    report_check_types -max_capacitance -max_slew -violators
  }
  report_checks -path_delay max -slack_max 0 -group_path_count 5 -format end
  report_checks -path_delay min -scene fast -slack_max $hold_margin -group_path_count 5 -format end

  # ---------------------------------------------------------------- repair
  # Cells are recorded first, so that the nets of every new, resized or
  # moved cell are routed again and all other cells stay where they are.
  # Hold is repaired to the margin wherever slack lies under it, not only
  # where it is negative.
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  global_route -start_incremental
  if {$electrical > 0} {
    repair_design
  }
  if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_aim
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
  set added   {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[dict get $before $name] eq [cell_state $inst]} {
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
  set handle [open $::env(OUT_DIR)/round_$round.cells.tsv w]
  puts $handle [join {instance cell x_um y_um} "\t"]
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] \
      [format %.2f [expr {double($x) / [$block getDbUnitsPerMicron]}]] \
      [format %.2f [expr {double($y) / [$block getDbUnitsPerMicron]}]]] "\t"]
  }
  close $handle
  puts "eco: round $round, [llength $added] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental

  # ---------------------------------------------------------------- route
  # A new cell that join_domains moved across the domain edge keeps the
  # supply it was given until connect_supplies, so the supplies are joined
  # before routing, or the router sees its rail pin on the other domain's
  # rail as a short.
  connect_supplies
  detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: round $round, $violations router violations left"
  filler_placement $fill_cells
  join_physical_cells
  connect_supplies
  check_placement
  source $::env(FLOW_DIR)/check_domains.tcl
  save
  keep_def round_$round

  # ---------------------------------------------------------------- time again
  extract
  report_slack "round $round"
  report_hold round_$round
  puts $record [join [list $round [format %.3f [worst_slack -max -scene slow]] \
    [format %.3f [worst_slack -min -scene fast]] [llength $added] [dict size $touched] $violations] "\t"]
  set rounds_run $round
}
set electrical [electrical_violations]
if {$electrical > 0} {
  puts "eco: after $rounds_run rounds $electrical pins are over their capacitance or slew limit"
}
set hold_slack [worst_slack -min -scene fast]
if {$hold_slack < $hold_margin} {
  puts [format "eco: after %d rounds hold at fast is %.3f ns, under the margin of %.3f ns" \
    $rounds_run $hold_slack $hold_margin]
}
close $record
