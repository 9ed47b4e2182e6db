# ============================================================================
# apply.tcl : revision 2 edit on the routed design of release 1.2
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
set fanout_limit 8

proc fail {text} {
  puts "apply: $text"
  exit 1
}

# Names in the list are written as the netlist gives them; the database
# keeps the brackets of a bus bit escaped.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc place_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# ---------------------------------------------------------------- edit list
set spares [read_spare_table $::env(SPARE_TABLE)]
set uses     {}
set nets     {}
set connects {}
set handle [open $::env(EDIT_LIST)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    use     { lappend uses     [lrange $fields 1 end] }
    net     { lappend nets     [lindex $fields 1] }
    connect { lappend connects [lrange $fields 1 3] }
    default { fail "cannot read line '$line' of $::env(EDIT_LIST)" }
  }
}
close $handle

# ---------------------------------------------------------------- incremental route
# The router follows every connection made from here on.
global_route -start_incremental

# ---------------------------------------------------------------- spares
# A used spare must be a spare of the named cluster. It loses its mark and
# takes the name of the logic that it implements.
set used   [dict create]
set renamed [dict create]
foreach entry $uses {
  lassign $entry spare name cluster distance
  if {![dict exists $spares $spare]} {
    fail "$spare is not in the spare table"
  }
  if {[lindex [dict get $spares $spare] 0] ne $cluster} {
    fail "$spare belongs to cluster [lindex [dict get $spares $spare] 0], not $cluster"
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    fail "$spare is not in the design"
  }
  if {[find_inst $name] ne "NULL" || [find_net $name] ne "NULL" || $name in $nets} {
    fail "$name is already the name of a cell or net"
  }
  $inst setDoNotTouch 0
  if {![$inst rename $name]} {
    fail "cannot rename $spare to $name"
  }
  dict set used $name $spare
  dict set renamed $name [list $spare $cluster $distance]
}

foreach name $nets {
  if {[find_net $name] ne "NULL" || [find_inst $name] ne "NULL"} {
    fail "$name is already the name of a cell or net"
  }
  odb::dbNet_create $block $name
}

# ---------------------------------------------------------------- connections
# Each pin leaves its net and joins the listed one. A tie net that loses a
# spare input loses its mark too; no other mark changes.
set touched [dict create]
set before  [dict create]
set cleared {}
foreach entry $connects {
  lassign $entry name pin target
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  set net [find_net $target]
  if {$net eq "NULL"} {
    fail "no net $target"
  }
  if {[$inst isDoNotTouch]} {
    fail "$name is marked dont_touch and is not a used spare"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![dict exists $before [$old getName]]} {
      dict set before [$old getName] [loads $old]
    }
    if {[$old isDoNotTouch]} {
      if {![dict exists $used $name]} {
        fail "$name/$pin is on [$old getName], which is marked dont_touch"
      }
      $old setDoNotTouch 0
      lappend cleared [$old getName]
    }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {[$net isDoNotTouch]} {
    fail "$target is marked dont_touch"
  }
  if {![dict exists $before [$net getName]]} {
    dict set before [$net getName] [loads $net]
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "apply: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $target"
}

# ---------------------------------------------------------------- rules
# Every pin of a used spare is wired, no tapped net passes the kit's fanout
# limit, and each distance in the list is the one in the layout: the
# farthest driver of an input or load of the output, used spares aside.
foreach name [dict keys $used] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$name/[[$iterm getMTerm] getName] is not wired"
    }
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {[$other isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} $master]} {
        fail "$name/[[$iterm getMTerm] getName] is still tied"
      }
    }
  }
}

set record [open $::env(OUT_DIR)/edit_nets.tsv w]
puts $record [join {net loads_before loads_after} "\t"]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set after [loads $net]
  set was [expr {[dict exists $before $name] ? [dict get $before $name] : 0}]
  puts $record [join [list $name $was $after] "\t"]
  if {$after > $fanout_limit} {
    fail "$name drives $after loads, over the limit of $fanout_limit"
  }
}
close $record

set wrong {}
set record [open $::env(OUT_DIR)/edit_spares.tsv w]
puts $record [join {spare cluster instance cell x_um y_um distance_um farthest} "\t"]
foreach name [dict keys $renamed] {
  lassign [dict get $renamed $name] spare cluster distance
  set inst [find_inst $name]
  lassign [place_um $inst] x y
  set far 0.0
  set far_name ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [dict exists $used [$peer getName]]} {
        continue
      }
      if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      lassign [place_um $peer] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$d > $far} {
        set far $d
        set far_name [$peer getName]
      }
    }
  }
  puts $record [join [list $spare $cluster $name [[$inst getMaster] getName] [format %.2f $x] [format %.2f $y] \
    [format %.1f $far] $far_name] "\t"]
  if {abs($far - $distance) > 0.5} {
    lappend wrong [format "%s lies %.1f um from %s, the list gives %s um" $name $far $far_name $distance]
  }
}
close $record
foreach line $wrong {
  puts "apply: $line"
}
if {[llength $wrong]} {
  fail "the distances of the list differ from the layout"
}
puts "apply: [dict size $used] spares used, [llength $nets] nets made, [llength $connects] pins wired,\
  marks cleared on [dict size $used] cells and [llength [lsort -unique $cleared]] tie nets"

# ---------------------------------------------------------------- route
# Only the changed nets lose their wires; the rest of the routed design
# is left to the router as it stands.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $::env(OUT_DIR)/routed_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "apply: $violations router violations left"
connect_supplies
check_placement
source $::env(FLOW_DIR)/check_domains.tcl

write_db $::env(OUT_DIR)/$design_name.odb
write_def $::env(OUT_DIR)/$design_name.def
write_verilog -remove_cells $fill_cells $::env(OUT_DIR)/$design_name.v

# ---------------------------------------------------------------- time
extract_corners $::env(OUT_DIR)/$design_name.spef {slow fast}
foreach corner {slow fast} {
  puts [format "apply: %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$violations > 0} {
  fail "$violations router violations"
}
