# ============================================================================
# check_clocks.tcl : utilization, clock skew and insertion delay
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/domains.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
define_corners slow
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A case may edit the loaded design to show a fault
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_corners slow

# ---------------------------------------------------------------- parasitics
# Extracted parasitics of the routed design where a SPEF is given, else
# the estimate from the placement.
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef [string trim $::env(CHECK_SPEF)]
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    error "check_clocks: no SPEF $spef"
  }
  read_spef -corner slow $spef
  set parasitics "extracted, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set report     {}
set missing    {}
set max_fanout 8

proc figure {name value} {
  global report
  lappend report [format "%-34s %s" $name $value]
}

# ---------------------------------------------------------------- utilization
set core      [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0.0 || $cell_area <= 0.0} {
  lappend missing utilization
  set utilization 0.0
} else {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
}
figure utilization [format "%.1f%% of %.3f mm2 (cells %.3f mm2, macros %.3f mm2), limit %.1f%%" \
  [expr {100 * $utilization}] [expr {$core_area / 1e6}] [expr {$cell_area / 1e6}] \
  [expr {$macro_area / 1e6}] [expr {100 * $utilization_limit}]]
figure parasitics $parasitics

# ---------------------------------------------------------------- clock sinks
# Sinks are the clock pins of registers and macros. Clock gates are part
# of the tree, and a sink's clock is the port that its net traces back to.
# A register whose clock traces to no port must be a tied spare of the
# spare table, whose clock pin is held low.
if {[catch {read_spare_table $::env(SPARE_TABLE)} spares]} {
  lappend missing "spare table ($spares)"
  set spares [dict create]
}
set spare_flops 0
set unclocked   {}
set clock_pins  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" || [regexp {_CLK$} [$mterm getName]]} {
        lappend pins [$mterm getName]
      }
    }
    set kind macro
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    set pins CLK
    set kind register
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock [trace_clock [$iterm getNet]]
    dict lappend clock_pins $clock [list "[$inst getName]/$pin" $kind]
    if {$clock eq "" && $kind eq "register"} {
      if {[dict exists $spares [$inst getName]] && [is_tied_spare $inst]} {
        incr spare_flops
      } else {
        lappend unclocked "[$inst getName]/$pin"
      }
    }
  }
}
figure "spare flops, clock tied low" $spare_flops
if {[llength $unclocked]} {
  lappend missing "the clock of [llength $unclocked] register pins, first [lindex $unclocked 0]"
}

# Buffers, inverters and gates between each clock port and its sinks
proc tree_output {inst pin} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [expr {$pin eq "CLK" ? "GCLK" : ""}]
  }
  if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  return ""
}

proc tree_cells {net} {
  set buffers 0
  set gates   0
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
      set output [tree_output [$iterm getInst] [[$iterm getMTerm] getName]]
      if {$output eq ""} {
        continue
      }
      if {$output eq "GCLK"} {
        incr gates
      } else {
        incr buffers
      }
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend todo $next
      }
    }
  }
  return [list $buffers $gates]
}

# ---------------------------------------------------------------- latency and skew
# Latency is the late rising arrival at each sink with propagated clocks,
# derates included. Skew is the spread of those arrivals over the sinks.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  set port [get_name [lindex $sources 0]]
  if {![dict exists $clock_pins $port]} {
    lappend missing "$name sinks"
    figure "$name sinks" "none"
    continue
  }
  set arrivals {}
  set macro_arrivals {}
  set unknown 0
  foreach sink [dict get $clock_pins $port] {
    lassign $sink pin_name kind
    set pin [get_pins -quiet $pin_name]
    set arrival ""
    if {[llength $pin] == 1} {
      set arrival [get_property $pin arrival_max_rise]
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unknown
      continue
    }
    lappend arrivals $arrival
    if {$kind eq "macro"} {
      lappend macro_arrivals $arrival
    }
  }
  set sink_count [llength [dict get $clock_pins $port]]
  lassign [tree_cells [[$block findBTerm $port] getNet]] buffers gates
  figure "$name sinks" "$sink_count ([llength $macro_arrivals] macro pins), $unknown without an arrival"
  figure "$name tree" "$buffers buffers and inverters, $gates clock gates"
  if {[llength $arrivals] == 0 || $unknown} {
    lappend missing "$name latency"
    continue
  }

  # A clock of more sinks than the fanout limit has no figures before its tree
  if {$buffers == 0 && $sink_count > $max_fanout} {
    lappend missing "$name tree"
  }
  set sorted [lsort -real $arrivals]
  set first  [lindex $sorted 0]
  set last   [lindex $sorted end]
  set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure "$name insertion delay (ns)" [format "min %.3f  mean %.3f  max %.3f" $first $mean $last]
  figure "$name skew (ns)" [format "%.3f" [expr {$last - $first}]]
  if {[llength $macro_arrivals]} {
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
    figure "$name macro pins ahead (ns)" [format "%.3f" [expr {$mean - $macro_mean}]]
  }
}
if {[llength [all_clocks]] == 0} {
  lappend missing clocks
}

# ---------------------------------------------------------------- verdict
set handle [open $::env(OUT_DIR)/check_clocks.rpt w]
puts $handle [join $report "\n"]
close $handle
foreach line $report {
  puts "check_clocks: $line"
}
foreach item $missing {
  puts "check_clocks: no figure for $item"
}
if {[llength $missing]} {
  set verdict "failed, [llength $missing] figures missing"
} elseif {$utilization > $utilization_limit} {
  set verdict "failed, utilization above [expr {100 * $utilization_limit}]%"
} else {
  set verdict passed
}
puts "check_clocks: $verdict"
if {$verdict ne "passed"} {
  error "check_clocks: $verdict"
}
