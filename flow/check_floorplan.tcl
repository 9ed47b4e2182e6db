# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/domains.tcl

# A case may override settings, or edit the loaded design, to show a fault
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set failures {}
set report   {}

proc result {check passed text} {
  global failures report
  set line [format "%-12s %-4s %s" $check [expr {$passed ? "pass" : "FAIL"}] $text]
  lappend report $line
  puts "check_floorplan: $line"
  if {!$passed} {
    lappend failures $check
  }
}

# ---------------------------------------------------------------- utilization
set core      [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $utilization_limit}] [format \
  "%.1f%% of %.3f mm2 (cells %.3f mm2, macros %.3f mm2), limit %.1f%%" \
  [expr {100 * $utilization}] [expr {$core_area / $dbu / $dbu / 1e6}] \
  [expr {$cell_area / $dbu / $dbu / 1e6}] [expr {$macro_area / $dbu / $dbu / 1e6}] \
  [expr {100 * $utilization_limit}]]

# Spares and hold cells share the room left in the outline
result room [expr {$utilization <= $spare_utilization_limit}] [format \
  "%.2f%% of the core, limit %.1f%% with spares and hold cells" \
  [expr {100 * $utilization}] [expr {100 * $spare_utilization_limit}]]

# ---------------------------------------------------------------- keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 macro
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} {
        puts "check_floorplan: [$inst getName] lies in the halo of $macro"
      }
      incr intruders
    }
  }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of [llength $macros] macros"

# ---------------------------------------------------------------- pins
set die       [$block getDieArea]
set off_south {}
set placed    {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend off_south [$bterm getName]
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  if {[$box yMin] != [$die yMin]} {
    lappend off_south [$bterm getName]
  }
  lappend placed [list [$box xMin] [$bterm getName]]
}
result pin-sides [expr {[llength $off_south] == 0}] \
  "[expr {[llength $placed] - [llength $off_south]}] of [llength $placed] pins on the south edge [lrange $off_south 0 4]"

set expected [read_pin_order $pin_order_file]
set actual   {}
foreach pin [lsort -integer -index 0 $placed] {
  lappend actual [lindex $pin 1]
}
set first_wrong ""
foreach want $expected have $actual {
  if {$want ne $have} {
    set first_wrong "expected $want, found $have"
    break
  }
}
result pin-order [expr {$first_wrong eq ""}] \
  "[llength $actual] pins west to east against $pin_order_file $first_wrong"

# ---------------------------------------------------------------- macros
# Only the orientations that keep the Metal4 supply pins upright are
# allowed, and the south layer-3 row must face north.
set wrong {}
foreach inst $macros {
  set orient [$inst getOrient]
  set name   [$inst getName]
  if {$orient ni {R0 MX}} {
    lappend wrong "$name $orient"
  } elseif {[regexp {u_l3_xbar.*u_bank\\?\[(\d+)\\?\]} $name -> index] && $index < $row_macros && $orient ne "MX"} {
    lappend wrong "$name $orient in the south row"
  }
}
result macros [expr {[llength $wrong] == 0}] "[llength $macros] macros in R0 or MX [lrange $wrong 0 2]"

# ---------------------------------------------------------------- chains
# Each chain is followed from its scan_in through scan data pins, and
# through any buffers, inverters or delay cells that repair put on the
# way, to its scan_out.
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] getName] eq $::clamp_cell
                && ([regexp {^scan_(clamp|gate)_} [$inst getName]] || [regexp $::iso_clamp_pattern [$inst getName]])} {
        lappend found [list gate $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set chain_faults {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set net   [$bterm getNet]
  set flops 0
  set clocks [dict create]
  set sides  [dict create]
  set last   ""
  set end    ""
  set cells_to_port 0
  while {$end eq ""} {
    set loads [scan_loads $net]
    set next  [lsearch -all -inline -index 0 $loads flop]
    set gates [lsearch -all -inline -index 0 $loads gate]
    if {[llength $next] > 1} {
      set end "a fork"
    } elseif {[llength $next] == 1} {
      set last [lindex $next 0 1]
      dict set clocks [trace_clock [[$last findITerm CLK] getNet]] 1
      dict set sides [cell_side $last] 1
      incr flops
      set net [[$last findITerm Q] getNet]
    } elseif {[llength $gates]} {
      # Functional clamps may share the last flop's output: the chain ends
      # wherever its clamp and gate lead to its own scan_out.
      set ends {}
      set level $gates
      for {set step 0} {$step < 2} {incr step} {
        set next_level {}
        foreach gate $level {
          foreach load [scan_loads [[[lindex $gate 1] findITerm X] getNet]] {
            if {[lindex $load 0] eq "port"} {
              lappend ends [[lindex $load 1] getName]
              if {[[lindex $load 1] getName] eq "$scan_out_port\[$chain\]"} {
                set cells_to_port [expr {$step + 1}]
              }
            } elseif {[lindex $load 0] eq "gate"} {
              lappend next_level $load
            }
          }
        }
        set level $next_level
      }
      set end [expr {"$scan_out_port\[$chain\]" in $ends ? "$scan_out_port\[$chain\]" : "{$ends}"}]
    } else {
      set end "nothing"
    }
  }
  incr chained $flops
  set fault ""
  if {$end ne "$scan_out_port\[$chain\]"} {
    set fault "ends at $end"
  } elseif {[dict size $clocks] != 1 || [dict size $sides] != 1} {
    set fault "mixes clocks {[dict keys $clocks]} or domains {[dict keys $sides]}"
  } elseif {$last ne "" && [regexp $sync_first_pattern [$last getName]]} {
    set fault "ends on the synchronizer stage [$last getName]"
  } elseif {[dict keys $sides] eq "seed" && $cells_to_port != 2} {
    set fault "leaves the seeder without a clamp"
  }
  if {$fault ne ""} {
    lappend chain_faults "chain $chain $fault"
  }
  lappend report [format "  chain %2d: %5d flops, %-8s %-5s" $chain $flops [dict keys $clocks] [dict keys $sides]]
}

# Cells of the spare table stay off the chains, each a tied spare
if {[catch {read_spare_table $::env(SPARE_TABLE)} spares]} {
  lappend chain_faults "no spare table: $spares"
  set spares [dict create]
}
set spare_flops 0
foreach name [dict keys $spares] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend chain_faults "spare $name is missing"
  } elseif {![is_tied_spare $inst]} {
    lappend chain_faults "spare $name is not tied"
  } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr spare_flops
  }
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $spares [$inst getName]]} {
    incr flop_count
  }
}
result chains [expr {[llength $chain_faults] == 0 && $chained == $flop_count}] \
  "$scan_chains chains hold $chained of $flop_count scan flops, $spare_flops spare flops left off [lrange $chain_faults 0 2]"

# ---------------------------------------------------------------- layers
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set max_layer [$tech findLayer $max_signal_layer]
set too_high  [expr {$max_layer eq "NULL" || [$max_layer getRoutingLevel] > $top_level}]
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend pin_layers "[$bterm getName] [$layer getName]"
      }
    }
  }
}
result layers [expr {!$too_high && [llength $pin_layers] == 0}] \
  "signals on $min_signal_layer to $max_signal_layer, no signal pin above Metal5 [lrange $pin_layers 0 2]"

# ---------------------------------------------------------------- verdict
set handle [open $::env(OUT_DIR)/check_floorplan.rpt w]
puts $handle [join $report "\n"]
close $handle
if {[llength $failures]} {
  error "check_floorplan: failed: $failures"
}
puts "check_floorplan: passed"
