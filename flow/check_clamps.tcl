# ============================================================================
# check_clamps.tcl : every seeder output through one isolation clamp
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/domains.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(IN_DB)

set block [ord::get_db_block]

# A case may edit the loaded design to show a fault
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set clamp_masters [dict create $clamp_cell low sg13g2_or2_1 high]
set iso_flop_pattern {u_pwr_ctrl\.iso_en\M}
set iso_port         $scan_mode
set out_dir          $::env(OUT_DIR)
set faults           {}

proc fault {text} {
  global faults
  if {[llength $faults] < 20} {
    puts "check_clamps: $text"
  }
  lappend faults $text
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# Antenna diodes and other cells without an output carry no logic
proc has_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master isBlock]}]
}

# Ports and registers behind a net, through combinational cells
proc cone {net} {
  global cone_memo
  set key [$net getName]
  if {[dict exists $cone_memo $key]} {
    return [dict get $cone_memo $key]
  }
  dict set cone_memo $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found "port [$bterm getName]"
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]]} {
      lappend found "register [$inst getName]"
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[cone [$iterm getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set cone_memo $key $found
  return $found
}
set cone_memo [dict create]

# ---------------------------------------------------------------- crossings
# A crossing is a net driven by a seeder cell (macros and the flow's
# buffers on the seeder side included) with a load in the strip or a port.
set crossings {}
set diodes    0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [cell_side [$driver getInst]] ne "seed"} {
    continue
  }
  set strip_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![in_strip [$iterm getInst]]} {
      continue
    }
    if {[has_output [[$iterm getInst] getMaster]]} {
      lappend strip_loads $iterm
    } else {
      incr diodes
    }
  }
  set ports [$net getBTerms]
  if {[llength $strip_loads] == 0 && [llength $ports] == 0} {
    continue
  }
  lappend crossings [list $net $driver $strip_loads $ports]
}

set handle [open $out_dir/seed_outputs.txt w]
foreach crossing $crossings {
  lassign $crossing net driver
  puts $handle "[$net getName]\t[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
puts $handle "# end [llength $crossings] nets"
close $handle

# ---------------------------------------------------------------- clamps
set clamped [dict create low 0 high 0]
set enables [dict create]
set repair_buffers {}
foreach crossing $crossings {
  lassign $crossing net driver strip_loads ports
  set name [$net getName]
  foreach bterm $ports {
    fault "$name drives the port [$bterm getName] from the seeder"
  }
  set clamps {}
  foreach load $strip_loads {
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$load getMTerm] getName]
    if {![regexp $clamp_pattern [$inst getName]] || ![dict exists $clamp_masters $master] || $pin ne "A"} {
      fault "[$inst getName]/$pin ($master) takes $name from the seeder without a clamp"
      continue
    }
    dict incr clamped [dict get $clamp_masters $master]
    lappend clamps [$inst getName]

    # the enable pin carries iso_en and scan_mode, nothing else
    set enable [[$inst findITerm B] getNet]
    if {$enable eq "NULL"} {
      fault "clamp [$inst getName] has no enable"
      continue
    }
    set sources [cone $enable]
    dict set enables $sources 1
    set iso_flops [lsearch -all -inline -regexp $sources "^register $iso_flop_pattern"]
    if {[llength $iso_flops] != 1 || "port $iso_port" ni $sources || [llength $sources] != 2} {
      fault "clamp [$inst getName] is enabled by {$sources}, not by iso_en"
    }

    # one clamp only: its output reaches no second clamp
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      foreach next [$output getITerms] {
        set other [$next getInst]
        if {[$next isInputSignal] && [regexp $clamp_pattern [$other getName]]
            && [dict exists $clamp_masters [[$other getMaster] getName]]} {
          fault "$name passes two clamps, [$inst getName] and [$other getName]"
        }
      }
    }
  }

  # buffers of the flow between the seeder's own cell and the clamp
  set cell [$driver getInst]
  while {[is_buffer [$cell getMaster]] && ![regexp $seed_pattern [$cell getName]]} {
    lappend repair_buffers [list [$cell getName] [[$cell getMaster] getName] [cell_side $cell] $clamps]
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [driver_of [$input getNet]] eq "NULL"} {
      break
    }
    set cell [[driver_of [$input getNet]] getInst]
  }
}

# every clamp cell in the strip takes a seeder output
set idle_clamps {}
foreach inst [[strip_group] getInsts] {
  if {[regexp $clamp_pattern [$inst getName]] && [dict exists $clamp_masters [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [driver_of $input] eq "NULL" || [cell_side [[driver_of $input] getInst]] ne "seed"} {
      lappend idle_clamps [$inst getName]
    }
  }
}

# Idle clamps are the tied spares of the spare table; any other is a clamp
# of the design left without its seeder output
if {[catch {read_spare_table $::env(SPARE_TABLE)} spares]} {
  fault "no spare table: $spares"
  set spares [dict create]
}
set spare_clamps {}
foreach clamp $idle_clamps {
  if {![dict exists $spares $clamp]} {
    fault "clamp $clamp takes no seeder output and is not a spare"
  } elseif {![is_tied_spare [$block findInst $clamp]]} {
    fault "spare clamp $clamp is not tied"
  } else {
    lappend spare_clamps $clamp
  }
}

# ---------------------------------------------------------------- report
set report {}
lappend report [format "%-28s %d" "seeder outputs" [llength $crossings]]
lappend report [format "%-28s %d" "clamped low (AND2)" [dict get $clamped low]]
lappend report [format "%-28s %d" "clamped high (OR2)" [dict get $clamped high]]
lappend report [format "%-28s %d" "clamps fed by no output" [llength $idle_clamps]]
lappend report [format "%-28s %d" "spare clamps (idle)" [llength $spare_clamps]]
lappend report [format "%-28s %d" "repair buffers before clamps" [llength $repair_buffers]]
lappend report [format "%-28s %d" "diodes in the strip on them" $diodes]
lappend report [format "%-28s %d" "faults" [llength $faults]]
foreach sources [dict keys $enables] {
  lappend report "clamp enable from: $sources"
}
foreach buffer $repair_buffers {
  lassign $buffer buffer_name master side clamps
  lappend report [format "  buffer %-20s %-16s in the %-5s before %s" $buffer_name $master $side [join $clamps]]
}
foreach clamp $idle_clamps {
  lappend report "  idle clamp $clamp[expr {$clamp in $spare_clamps ? " (spare)" : ""}]"
}
foreach text $faults {
  lappend report "  fault: $text"
}
set handle [open $out_dir/check_clamps.rpt w]
puts $handle [join $report "\n"]
close $handle
foreach line [lrange $report 0 8] {
  puts "check_clamps: $line"
}

# The listing alone is wanted where a simulation needs it on a faulty design
if {[info exists ::env(CLAMP_VERDICT)] && !$::env(CLAMP_VERDICT)} {
  puts "check_clamps: [llength $crossings] seeder outputs listed, no verdict"
} elseif {[llength $faults]} {
  puts "check_clamps: failed, [llength $faults] faults"
  error "check_clamps: failed, [llength $faults] faults"
} else {
  puts "check_clamps: passed, [llength $crossings] seeder outputs through one clamp each"
}
