# ============================================================================
# check_upf.tcl : read-back of the hand-off UPF
# ============================================================================

source $::env(FLOW_DIR)/domains.tcl

set upf_file $::env(UPF_IN)
set out_dir  $::env(OUT_DIR)
set faults   {}

proc fault {text} {
  global faults
  puts "check_upf: $text"
  lappend faults $text
}

# ---------------------------------------------------------------- netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_TYP)
read_liberty $::env(SRAM_LIB_TYP)
read_verilog $::env(NETLIST_IN)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# ---------------------------------------------------------------- timer's reader
# The timer's reader takes domains and isolation strategies only. What it
# stored is written out again and compared with the intent.
read_upf -file $upf_file
write_upf $out_dir/read_back.upf

set handle [open $out_dir/read_back.upf]
set text [read $handle]
close $handle
regsub -all {\\\n} $text { } text

set domains    [dict create]
set isolations [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^create_power_domain (\S+) +-elements \{([^\}]*)\}} $line -> name elements]} {
    dict set domains $name [string trim $elements]
  } elseif {[regexp {^set_isolation (\S+) (.*)$} $line -> name options]} {
    set options [string map {\{ "" \} ""} $options]
    dict set isolations $name $options
  }
}

set expected_domains [dict create AON . SEED u_seed]
if {$domains ne $expected_domains} {
  fault "domains read back as {$domains}, not {$expected_domains}"
}
foreach {name clamp} {seed_clamp_low 0 seed_clamp_high 1} {
  if {![dict exists $isolations $name]} {
    fault "isolation $name was not read"
    continue
  }
  set options [dict get $isolations $name]
  foreach {option value} [list -domain SEED -applies_to outputs -location parent \
                              -clamp_value $clamp -isolation_signal iso_en -isolation_sense high] {
    set index [lsearch -exact $options $option]
    if {$index < 0 || [lindex $options [expr {$index + 1}]] ne $value} {
      fault "isolation $name has no $option $value"
    }
  }
}

# The flat netlist keeps the hierarchy in the names: the seed domain's
# element must still name cells. Synthesis splits the RTL's iso_en into
# inverter branches, so the netlist has no net of that name; the strategies
# are met by the clamps that the RTL places, which must all be there.
# The strip's spare AND2 and OR2 are named as clamps but carry no signal:
# they are counted apart, and each must be a tied cell of the spare table.
if {[catch {read_spare_table $::env(SPARE_TABLE)} spares]} {
  fault "no spare table: $spares"
  set spares [dict create]
}
set seed_cells   0
set clamps       [dict create sg13g2_and2_1 0 sg13g2_or2_1 0]
set spare_clamps [dict create sg13g2_and2_1 0 sg13g2_or2_1 0]
set spare_clamp_pattern {^spare_iso_(lo|hi)_}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_seed.*} $name]} {
    incr seed_cells
  } elseif {[regexp {^u_iso_(lo|hi)\.u_clamp} $name]} {
    dict incr clamps [[$inst getMaster] getName]
  } elseif {[regexp $spare_clamp_pattern $name]} {
    if {![dict exists $spares $name]} {
      fault "$name is named as a spare clamp but not in the spare table"
    } elseif {![is_tied_spare $inst]} {
      fault "spare clamp $name is not tied"
    } else {
      dict incr spare_clamps [[$inst getMaster] getName]
    }
  }
}
foreach name [dict keys $spares] {
  if {[regexp $spare_clamp_pattern $name] && [$block findInst $name] eq "NULL"} {
    fault "spare clamp $name of the spare table is not in the netlist"
  }
}
if {$seed_cells == 0} {
  fault "no cell of the netlist lies under u_seed"
}
foreach {cell count} [list sg13g2_and2_1 $::env(CLAMPS_LOW) sg13g2_or2_1 $::env(CLAMPS_HIGH)] {
  if {[dict get $clamps $cell] != $count} {
    fault "[dict get $clamps $cell] clamps of $cell, not $count"
  }
}

# ---------------------------------------------------------------- whole file
# Supplies, port states and the state table are read by a recorder of
# UPF 2.1 commands in a child interpreter. A command that it does not
# know stops the check.
set recorder [interp create]
set upf_commands {
  upf_version create_power_domain set_domain_voltage create_supply_port create_supply_net
  connect_supply_net set_domain_supply_net add_port_state create_pst add_pst_state
  set_isolation use_interface_cell
}
foreach command $upf_commands {
  $recorder eval [list proc $command args "lappend ::recorded \[list $command {*}\$args\]"]
}
$recorder eval {set ::recorded {}}
if {[catch {$recorder eval [list source $upf_file]} message]} {
  fault "the whole file does not read: $message"
}
set recorded [$recorder eval {set ::recorded}]
interp delete $recorder

proc recorded_with {command args} {
  global recorded
  set found {}
  foreach entry $recorded {
    if {[lindex $entry 0] ne $command} {
      continue
    }
    set words [lmap word [lrange $entry 1 end] {join $word}]
    set match 1
    foreach word $args {
      if {[lsearch -exact $words $word] < 0} {
        set match 0
      }
    }
    if {$match} {
      lappend found $entry
    }
  }
  return $found
}

foreach port {VDD_AON VDD_SEED VSS} {
  if {![llength [recorded_with create_supply_port $port]]} {
    fault "no supply port $port"
  }
  if {![llength [recorded_with connect_supply_net $port -ports]]} {
    fault "supply net $port is not connected to its port"
  }
}
foreach {domain power} {AON VDD_AON SEED VDD_SEED} {
  if {![llength [recorded_with set_domain_supply_net $domain $power VSS]]} {
    fault "domain $domain is not supplied by $power and VSS"
  }
}
if {![llength [recorded_with add_port_state VDD_SEED {off off}]]} {
  fault "VDD_SEED has no off state"
}
if {[llength [recorded_with add_port_state VDD_AON {off off}]]} {
  fault "VDD_AON has an off state"
}
foreach {state values} {running {on on on} seed_off {on off on}} {
  if {![llength [recorded_with add_pst_state $state $values]]} {
    fault "power state $state is not {$values}"
  }
}
foreach {name cell} {seed_clamp_low sg13g2_and2_1 seed_clamp_high sg13g2_or2_1} {
  if {![llength [recorded_with use_interface_cell $name $cell]]} {
    fault "isolation $name does not use $cell"
  }
  if {![llength [recorded_with set_isolation $name -update VDD_AON]]} {
    fault "isolation $name is not powered from VDD_AON"
  }
}

# ---------------------------------------------------------------- report
set handle [open $out_dir/check_upf.rpt w]
puts $handle "domains read by the timer       [dict keys $domains]"
puts $handle "isolations read by the timer    [dict keys $isolations]"
puts $handle "cells under u_seed              $seed_cells"
puts $handle "clamps (AND2, OR2)              [dict values $clamps]"
puts $handle "spare clamps (AND2, OR2)        [dict values $spare_clamps]"
puts $handle "commands read by the recorder   [llength $recorded]"
foreach text $faults {
  puts $handle "  fault: $text"
}
close $handle

if {[llength $faults]} {
  error "check_upf: failed, [llength $faults] faults"
}
puts "check_upf: passed, [dict size $domains] domains, [dict size $isolations] isolation strategies,\
      [llength $recorded] commands, clamps [join [dict values $clamps] { and }],\
      spare clamps [join [dict values $spare_clamps] { and }]"
