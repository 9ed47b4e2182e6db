# ============================================================================
# domains.tcl : power domain, supply and clock procedures
# ============================================================================

proc strip_group {} {
  return [[ord::get_db_block] findGroup $::strip_region]
}

proc strip_box {} {
  set region [[strip_group] getRegion]
  return [lindex [$region getBoundaries] 0]
}

proc in_strip {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq $::strip_region}]
}

proc supply_net {name kind} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $kind
  return $net
}

# ---------------------------------------------------------------- supplies
# Every cell goes to VDD_SEED and VSS by rule, then each strip cell's power
# pin is moved to VDD_AON by script. A region rule alone was seen to leave
# region cells on the first rule's supply without an error.
proc connect_supplies {} {
  global aon_net seed_net ground_net cell_power_pin cell_ground_pin macro_power_pins macro_ground_pins

  set aon    [supply_net $aon_net POWER]
  set seed   [supply_net $seed_net POWER]
  set ground [supply_net $ground_net GROUND]

  clear_global_connect
  add_global_connection -net $seed_net -pin_pattern "^${cell_power_pin}\$" -power
  add_global_connection -net $ground_net -pin_pattern "^${cell_ground_pin}\$" -ground
  foreach pin $macro_power_pins {
    add_global_connection -net $seed_net -pin_pattern "^$pin\$" -power
  }
  foreach pin $macro_ground_pins {
    add_global_connection -net $ground_net -pin_pattern "^$pin\$" -ground
  }
  global_connect -force

  # A cell kept from repair takes no new connection, so its mark is lifted
  # while its power pin moves.
  foreach inst [[strip_group] getInsts] {
    set iterm [$inst findITerm $cell_power_pin]
    if {$iterm ne "NULL"} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $aon
      $iterm setSpecial
      $inst setDoNotTouch $kept
    }
  }
}

# ---------------------------------------------------------------- new cells
# Cells added after the floorplan (repair and clock buffers) carry no
# domain in their names. Such a cell joins the strip when its signal comes
# from the strip and reaches a strip cell or a port; otherwise it stays in
# the seeder, so a crossing from the seeder still meets its clamp in the
# strip first. A strip cell left outside the strip, or a seeder cell inside
# it, is then moved to the nearest row on its own side, since the
# legalizer cannot bring cells into or out of a fence from far away.
proc cell_side {inst} {
  if {[in_strip $inst]} {
    return strip
  }
  return seed
}

proc is_new {inst} {
  return [expr {![in_strip $inst] && ![[$inst getMaster] isBlock]
                && ![regexp $::seed_pattern [$inst getName]]}]
}

proc source_side {inst} {
  global source_memo
  set name [$inst getName]
  if {[dict exists $source_memo $name]} {
    return [dict get $source_memo $name]
  }
  dict set source_memo $name seed
  set side seed
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      set side strip
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set cell [$driver getInst]
        set side [expr {[is_new $cell] ? [source_side $cell] : [cell_side $cell]}]
      }
    }
    break
  }
  dict set source_memo $name $side
  return $side
}

proc feeds_strip {inst} {
  global feed_memo
  set name [$inst getName]
  if {[dict exists $feed_memo $name]} {
    return [dict get $feed_memo $name]
  }
  dict set feed_memo $name 0
  set feeds 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      set feeds 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[in_strip $cell] || ([is_new $cell] && [feeds_strip $cell])} {
        set feeds 1
      }
    }
  }
  dict set feed_memo $name $feeds
  return $feeds
}

proc driven_from_seeder {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![in_strip [$driver getInst]]} {
        return 1
      }
    }
  }
  return 0
}

proc join_domains {} {
  global source_memo feed_memo
  set source_memo [dict create]
  set feed_memo   [dict create]
  set block  [ord::get_db_block]
  set group  [strip_group]
  set box    [strip_box]
  set top    [$box yMax]
  set joined 0
  set moved  0

  set new_cells {}
  foreach inst [$block getInsts] {
    if {[is_new $inst]} {
      lappend new_cells $inst
    }
  }
  set joining {}
  foreach inst $new_cells {
    if {[source_side $inst] eq "strip" && [feeds_strip $inst]} {
      lappend joining $inst
    }
  }
  foreach inst $joining {
    $group addInst $inst
    incr joined
  }

  # Repair may give a buffer the group of the load it was put beside. One
  # that the seeder drives leaves the strip again, so the crossing's clamp
  # stays its first cell in the strip.
  set evicted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$group getInsts] {
      if {[regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]] && [driven_from_seeder $inst]} {
        $group removeInst $inst
        incr evicted
        set changed 1
      }
    }
  }

  # The first seeder row lies one free row above the strip
  set seed_floor [expr {$top + [[[lindex [$block getRows] 0] getSite] getHeight] * $::domain_gap_rows}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {[in_strip $inst] && [$box yMax] > $top} {
      $inst setLocation $x [expr {$top - $height}]
      incr moved
    } elseif {![in_strip $inst] && [$box yMin] < $seed_floor} {
      $inst setLocation $x $seed_floor
      incr moved
    }
  }
  puts "domains: [llength $new_cells] added cells, $joined joined the strip, $evicted buffers left it, $moved cells moved to their own side"
}

# ---------------------------------------------------------------- clocks
# A clock pin's net is traced back through buffers, inverters and clock
# gates (by their CLK pin) to the port that drives it.
set clock_of [dict create]
proc trace_clock {net} {
  global clock_of
  set key [$net getName]
  if {[dict exists $clock_of $key]} {
    return [dict get $clock_of $key]
  }
  dict set clock_of $key ""
  set clock ""
  foreach bterm [$net getBTerms] {
    set clock [$bterm getName]
  }
  if {$clock eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs [$driver findITerm CLK]
      if {$inputs eq "NULL"} {
        set inputs [$driver getITerms]
      }
      foreach input $inputs {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set clock [trace_clock [$input getNet]]
          if {$clock ne ""} {
            break
          }
        }
      }
    }
  }
  dict set clock_of $key $clock
  return $clock
}

# ---------------------------------------------------------------- physical cells
# Fill cells and antenna diodes carry no signal that join_domains could
# follow, so each one takes the domain of the rows it stands in. Call this
# before join_domains, which would move such a cell out of the strip.
proc join_physical_cells {} {
  set group  [strip_group]
  set box    [strip_box]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {(![$master isFiller] && [$master getType] ne "CORE_ANTENNACELL") || [in_strip $inst] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "domains: $joined fill and antenna cells joined the strip"
}

# ---------------------------------------------------------------- spares
# A spare is a cell of the spare table whose every input is driven by a
# tie cell and whose outputs reach no input, so that it carries no signal.
proc is_tied_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        return 0
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied || [llength [$net getBTerms]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]] == 0} {
          return 0
        }
      }
      if {[llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

# The spare table's instance names, from a table written by spares.tcl
proc read_spare_table {file} {
  set names [dict create]
  set handle [open $file]
  set header ""
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      if {[lindex $header end] ne "instance"} {
        error "spare table $file: no header ending in instance"
      }
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "spare table $file: cannot read line '$line'"
    }
    dict set names [lindex $fields end] [lindex $fields 0]
  }
  close $handle
  if {$header eq ""} {
    error "spare table $file: empty"
  }
  return $names
}
