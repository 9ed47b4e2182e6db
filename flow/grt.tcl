# ============================================================================
# grt.tcl : global route, crossing congestion, antennas and fill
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
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- global route
# The capacity cuts leave room on the crowded lower layers for the detailed
# router. A route that needs more than the real tracks anywhere stops the
# stage, since congestion is not allowed.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose

# ---------------------------------------------------------------- crossings
# Every north-south wire between the front band and the lane band passes
# beside the layer-3 south row, through one of its ends or gaps. Nets with
# a vertical guide across the row's middle line are counted in each
# opening against the vertical tracks there.
set cut_y [expr {round(($core_margin_y + $l3_south_y + $macro_height / 2) * $dbu)}]
set row_step [expr {$macro_width + $crossing_gap}]
set openings [list [list west_end $column_width $l3_row_x]]
for {set gap 1} {$gap < $row_macros} {incr gap} {
  set gap_x [expr {$l3_row_x + $gap * $row_step - $crossing_gap}]
  lappend openings [list gap_$gap $gap_x [expr {$gap_x + $crossing_gap}]]
}
lappend openings [list east_end [expr {$l3_row_x + $l3_row_width}] [expr {$core_width - $column_width}]]

foreach opening $openings {
  set crossing([lindex $opening 0]) {}
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box   [$guide getBox]
    if {[$layer getDirection] ne "VERTICAL" || [$box yMin] > $cut_y || [$box yMax] < $cut_y} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_margin_x}]
    foreach opening $openings {
      lassign $opening name x0 x1
      if {$x >= $x0 && $x <= $x1} {
        lappend crossing($name) "[$net getName] [$layer getName]"
      }
    }
  }
}

set lines [list "Wires across the layer-3 south row at y [format %.2f [expr {$l3_south_y + $macro_height / 2}]] um (core)"]
lappend lines [format "%-10s %9s %9s %7s %7s %7s" opening x0 x1 tracks wires usage]
set total_tracks 0
set total_wires  0
foreach opening $openings {
  lassign $opening name x0 x1
  set tracks 0
  foreach layer $vertical_layers {
    incr tracks [expr {int(($x1 - $x0) / $track_pitch_x)}]
  }
  set wires [llength [lsort -unique $crossing($name)]]
  incr total_tracks $tracks
  incr total_wires $wires
  lappend lines [format "%-10s %9.2f %9.2f %7d %7d %6.1f%%" $name $x0 $x1 $tracks $wires [expr {100.0 * $wires / $tracks}]]
}
lappend lines [format "%-10s %9s %9s %7d %7d %6.1f%%" total "" "" $total_tracks $total_wires \
  [expr {100.0 * $total_wires / $total_tracks}]]
set report [open $::env(OUT_DIR)/crossings.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# ---------------------------------------------------------------- timing
# Repair on the global routes mends what the wires changed since the tree,
# and the touched nets are routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_domains
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ---------------------------------------------------------------- antennas
repair_antennas $antenna_cell
join_physical_cells
check_antennas

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
join_physical_cells
connect_supplies
check_placement
source $::env(FLOW_DIR)/check_domains.tcl

# ---------------------------------------------------------------- save
# The database is written first, so that a stopped stage can be examined.
write_db $::env(OUT_DIR)/$design_name.odb

# ---------------------------------------------------------------- gate
# Detailed routing starts only from a route whose setup slack is within
# the limit below; otherwise the worst paths are reported and the stage
# stops.
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup_slack [worst_slack -max]
if {$setup_slack < -$route_setup_limit} {
  report_checks -path_delay max -slack_max 0 -group_path_count 20 -format end
  report_checks -path_delay max -slack_max 0 -fields {slew cap fanout}
  error [format "grt: setup slack %.3f ns on the global routes, under -%.2f ns" $setup_slack $route_setup_limit]
}
