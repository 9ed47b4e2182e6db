# ============================================================================
# spare_table.tcl : the spare cells of the routed design, for the hand-off
# ============================================================================
#
# Reads the table that placement wrote (SPARE_PLACED) and the routed
# database (IN_DB), and writes the hand-off table (SPARE_TABLE): cluster,
# domain, rail, place and cell of every spare, by instance name. It fails
# if a spare is missing, has moved, is not fixed, is on the wrong rail or
# outside its domain, has an input that is not tied or an output that
# reaches a cell, or if the design holds a spare that the table lacks. It
# also gives the distance from each standard cell of a domain to the
# nearest cluster of that domain (SPARE_SUMMARY).

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/domains.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A case may edit the loaded design to show a fault
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set faults {}
proc fault {text} {
  global faults
  if {[llength $faults] < 20} {
    puts "spare_table: $text"
  }
  lappend faults $text
}

# ---------------------------------------------------------------- placed table
set handle [open $::env(SPARE_PLACED)]
set placed {}
set header ""
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {$header eq ""} {
    set header $fields
    continue
  }
  if {[llength $fields] != 7} {
    error "spare_table: cannot read line '$line' of $::env(SPARE_PLACED)"
  }
  lappend placed $fields
}
close $handle
if {[llength $placed] == 0} {
  error "spare_table: $::env(SPARE_PLACED) lists no spare"
}

# ---------------------------------------------------------------- routed cells
set rows     {}
set cluster_side [dict create]
set listed   [dict create]
set clusters [dict create]
foreach entry $placed {
  lassign $entry cluster side rail x y master name
  dict set listed $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name is missing from the routed design"
    continue
  }
  set now [[$inst getMaster] getName]
  lassign [$inst getLocation] ix iy
  set ix [format %.2f [expr {double($ix) / $dbu}]]
  set iy [format %.2f [expr {double($iy) / $dbu}]]
  if {$now ne $master} {
    fault "$name is $now, not $master"
  }
  if {$ix != $x || $iy != $y} {
    fault "$name moved from ($x, $y) to ($ix, $iy) um"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![is_tied_spare $inst]} {
    fault "$name has an input that is not tied or an output that is read"
  }
  set power [$inst findITerm $cell_power_pin]
  set on [expr {$power eq "NULL" || [$power getNet] eq "NULL" ? "none" : [[$power getNet] getName]}]
  if {$on ne $rail || [cell_side $inst] ne $side} {
    fault "$name is in the [cell_side $inst] domain on $on, not in the $side domain on $rail"
  }
  lappend rows [list $cluster $side $on $ix $iy $now $name]
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set cluster_side $cluster $side
}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fault "[$inst getName] is named as a spare but not in the table"
  }
}

# ---------------------------------------------------------------- keep-outs
# No spare stands on a macro or in the placement blockage of its halo
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [$inst getName] [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [list "a halo blockage" [$blockage getBBox]]
  }
}
foreach entry $placed {
  set inst [$block findInst [lindex $entry end]]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout what other
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault "[$inst getName] overlaps $what"
    }
  }
}

# ---------------------------------------------------------------- reach
# Manhattan distance from the centre of each standard cell of a domain to
# the nearest cluster box of that domain
set boxes(seed)  {}
set boxes(strip) {}
dict for {cluster parts} $clusters {
  set x0 [tcl::mathfunc::min {*}[lmap part $parts {lindex $part 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap part $parts {lindex $part 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap part $parts {lindex $part 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap part $parts {lindex $part 3}]]
  lappend boxes([dict get $cluster_side $cluster]) [list $cluster $x0 $y0 $x1 $y1]
}
foreach side {seed strip} {
  set worst($side) 0
  set worst_cell($side) ""
  set cells($side) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [dict exists $listed [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  set side [cell_side $inst]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set near ""
  foreach cluster $boxes($side) {
    lassign $cluster name x0 y0 x1 y1
    set dx [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0)}]
    set dy [expr {$cy < $y0 ? $y0 - $cy : ($cy > $y1 ? $cy - $y1 : 0)}]
    set distance [expr {$dx + $dy}]
    if {$near eq "" || $distance < $near} {
      set near $distance
    }
  }
  if {$near eq ""} {
    fault "the $side domain has no cluster"
    break
  }
  incr cells($side)
  if {$near > $worst($side)} {
    set worst($side) $near
    set worst_cell($side) [$inst getName]
  }
}

# ---------------------------------------------------------------- write
set handle [open $::env(SPARE_TABLE) w]
puts $handle "# spare cells of $design_name in the routed design, written by flow/spare_table.tcl"
puts $handle "# every input tied low, outputs unread, fixed in place; x_um and y_um give the lower left corner in die coordinates"
puts $handle [join {cluster domain rail x_um y_um cell instance} "\t"]
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle

set summary {}
foreach side {seed strip} {
  set count [llength $boxes($side)]
  set spares [llength [lsearch -all -index 1 $rows $side]]
  lappend summary [format "%-5s %3d clusters, %4d spare cells; every one of %d standard cells within %.1f um (Manhattan) of a cluster, farthest %s" \
    $side $count $spares $cells($side) [expr {double($worst($side)) / $dbu}] $worst_cell($side)]
}
set kinds [dict create]
foreach row $rows {
  dict incr kinds [lindex $row 5]
}
lappend summary "cells: [join [lmap {cell count} [lsort -stride 2 $kinds] {set x "$cell $count"}] {, }]"
set handle [open $::env(SPARE_SUMMARY) w]
puts $handle [join $summary "\n"]
close $handle
foreach line $summary {
  puts "spare_table: $line"
}
foreach side {seed strip} {
  if {$worst($side) > $spare_reach_limit * $dbu} {
    fault [format "a %s cell lies %.1f um from the nearest cluster, over the reach limit of %.1f um" \
      $side [expr {double($worst($side)) / $dbu}] $spare_reach_limit]
  }
}
if {[llength $faults]} {
  error "spare_table: [llength $faults] faults"
}
puts "spare_table: passed, [llength $rows] spare cells in [dict size $clusters] clusters"
