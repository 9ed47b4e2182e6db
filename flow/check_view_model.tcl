# ============================================================================
# check_view_model.tcl : port timing of the block or of its model
# ============================================================================

# Run by the timer once on the routed block and once on its timing model,
# each with the clocks of the standalone constraints, propagated, no clock
# uncertainty, and every port delay 0 to its clock. The block keeps the
# mode's case analysis, exceptions and derates. In the context "start" every
# input has transition 0 and no output a load beyond its pin, where the
# model's tables begin. In "drive" both sides take the driving cell and loads
# of the constraints. Each row of the table is the worst value of a port
# group.
set side    $::env(VIEW_SIDE)
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set context $::env(VIEW_CONTEXT)
set groups {hit_ win_ seed_ ahb_ scan_}
set clock_ports {clk_core hclk}

proc fail {text} {
  puts "check_view_model: $::side $::mode $::corner $::context: $text"
  exit 1
}

if {$context ni {start drive}} {
  fail "unknown context"
}
set needed {VIEW_SDC}
lappend needed {*}[expr {$side eq "block" ? {LIB SRAM_LIB VIEW_NETLIST VIEW_SPEF} : {VIEW_MODEL}}]
if {$side eq "model" && $context eq "drive"} {
  lappend needed LIB
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq "" || ![file exists $::env($name)]} {
    fail "no file for $name"
  }
}

# ---------------------------------------------------------------- constraints
# Whole commands of the standalone constraints, with continuation lines joined
proc sdc_commands {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set command ""
  foreach line $lines {
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      continue
    }
    append command $line "\n"
    if {[string index $line end] ne "\\" && [info complete $command]} {
      lappend found [string trimright $command "\n"]
      set command ""
    }
  }
  return $found
}

# Commands each side keeps
set block_dropped {set_input_delay set_output_delay set_driving_cell set_load}
set model_kept    {create_clock set_propagated_clock}
if {$context eq "drive"} {
  set block_dropped {set_input_delay set_output_delay}
  lappend model_kept set_driving_cell set_load set_timing_derate
}

# The clock of each port is taken from its budget in the constraints.
set kept {}
set port_clocks [dict create]
foreach command [sdc_commands $::env(VIEW_SDC)] {
  set name [lindex [split $command] 0]
  if {$name in {set_input_delay set_output_delay}} {
    if {![regexp {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\]} $command -> clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]$} $command -> port]} {
      fail "unread port budget: $command"
    }
    if {![dict exists $port_clocks $port] || $clock ni [dict get $port_clocks $port]} {
      dict lappend port_clocks $port $clock
    }
  }
  if {$side eq "block" && $name ni $block_dropped} {
    lappend kept $command
  } elseif {$side eq "model" && $name in $model_kept} {
    lappend kept $command
  }
}
if {$context eq "drive"} {
  foreach name {set_driving_cell set_load} {
    if {[lsearch -glob $kept "$name *"] < 0} {
      fail "the constraints hold no $name"
    }
  }
}
set context_sdc [file rootname $::env(OUT)].sdc
set handle [open $context_sdc w]
puts $handle [join $kept "\n"]
close $handle

# ---------------------------------------------------------------- read
if {$side eq "block"} {
  read_liberty $::env(LIB)
  read_liberty $::env(SRAM_LIB)
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN_NAME)
  read_spef $::env(VIEW_SPEF)
  set prefix ""
} else {
  read_liberty $::env(VIEW_MODEL)
  if {$context eq "drive"} {
    read_liberty $::env(LIB)
  }
  set cell [lindex [get_lib_cells */$::env(DESIGN_NAME)] 0]
  if {$cell eq ""} {
    fail "the model holds no cell $::env(DESIGN_NAME)"
  }
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set range ""
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    lappend declarations "  $direction $range [$port name];"
    lappend connections ".[$port name]([$port name])"
  }
  $ports finish
  set wrapper [file rootname $::env(OUT)].v
  set handle [open $wrapper w]
  puts $handle "module view_top ([join [lmap item $connections { regsub {^\.(\w+)\(.*} $item {\1} }] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $::env(DESIGN_NAME) u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design view_top
  set prefix "u_block/"
}
read_sdc $context_sdc
set_clock_uncertainty 0 [all_clocks]

# The model already holds the block's derates, so its instance is set to
# 1.0 while the driving cells keep the constraints' derates, as in the chip.
if {$side eq "model" && $context eq "drive"} {
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late  1.0 [get_cells u_block]
}

# The last column is the model's own table value behind the row, without the
# driving cells' delays. The block has none.
set handle [open $::env(OUT) w]
puts $handle "# side\tmode\tcorner\tcontext\tgroup\tclock\tquantity\tns\ttable_ns"
proc write_row {group clock quantity value {table ""}} {
  set table [expr {$::side eq "block" ? "-" : [format %.4f $table]}]
  puts $::handle [join [list $::side $::mode $::corner $::context $group $clock $quantity [format %.4f $value] $table] "\t"]
}

proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
}

# ---------------------------------------------------------------- port delays
# Delays are set once and never removed, since the timer was seen to crash
# on paths searched after a port delay had been unset.
proc set_port_delays {direction} {
  dict for {port clocks} $::port_clocks {
    set object [get_ports -quiet $port]
    if {![llength $object] || [get_property $object direction] ne $direction} {
      continue
    }
    set add {}
    foreach clock $clocks {
      set_${direction}_delay 0 -clock [get_clocks $clock] {*}$add $object
      set add -add_delay
    }
  }
}

# ---------------------------------------------------------------- clock latency
# Earliest and latest arrival of the rising edge at the clock pins inside,
# from the clock port. On the model, the clock tree tables give the internal
# part, and the rest is the driving cell's delay to the clock pin.
proc clock_latency {clock} {
  set text ""
  with_output_to_variable text [list report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 4]
  set total {}
  set internal {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency$} $line -> early late]} {
      lappend total $early $late
    } elseif {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+internal clock latency$} $line -> early late]} {
      lappend internal $early $late
    }
  }
  if {[llength $total] < 2 || ($::side eq "model" && [llength $internal] < 2)} {
    fail "no clock latency read for $clock"
  }
  if {$::side eq "block"} {
    set internal $total
  }
  return [dict create total [lrange $total 0 1] internal [lrange $internal 0 1]]
}

# ---------------------------------------------------------------- outputs
# Clock to output: the latest arrival against an output delay of 0 and the
# earliest against a hold of 0, from the clock edge at the clock port. The
# outputs are measured before any input has a delay.
set clocks {}
foreach clock $clock_ports {
  if {[llength [get_clocks -quiet $clock]]} {
    lappend clocks $clock
  }
}
set_port_delays output
set latencies [dict create]
foreach clock $clocks {
  dict set latencies $clock [clock_latency $clock]
}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  lassign [dict get $latencies $clock total] total_early total_late
  lassign [dict get $latencies $clock internal] internal_early internal_late
  set drive_early [expr {$total_early - $internal_early}]
  set drive_late  [expr {$total_late - $internal_late}]
  foreach group $groups {
    set outputs [get_ports -quiet ${group}* -filter "direction == output"]
    if {![llength $outputs]} {
      continue
    }
    set late [worst_path -from [get_clocks $clock] -to $outputs -path_delay max]
    if {$late ne ""} {
      set value [expr {$period - [sta::time_sta_ui [$late slack]]}]
      write_row $group $clock clock_to_output_max $value [expr {$value - $drive_late}]
    }
    set early [worst_path -from [get_clocks $clock] -to $outputs -path_delay min]
    if {$early ne ""} {
      set value [sta::time_sta_ui [$early slack]]
      write_row $group $clock clock_to_output_min $value [expr {$value - $drive_early}]
    }
  }
}

# ---------------------------------------------------------------- inputs
# Setup and hold required at the port against the clock edge at the clock
# port, with a delay of 0 on every input
set_port_delays input
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  foreach group $groups {
    set group_inputs [get_ports -quiet ${group}* -filter "direction == input"]
    if {![llength $group_inputs]} {
      continue
    }
    set late [worst_path -from $group_inputs -to [get_clocks $clock] -path_delay max]
    if {$late ne ""} {
      write_row $group $clock setup [expr {$period - [sta::time_sta_ui [$late slack]]}] \
          [sta::time_sta_ui [$late margin]]
    }
    set early [worst_path -from $group_inputs -to [get_clocks $clock] -path_delay min]
    if {$early ne ""} {
      write_row $group $clock hold [expr {-[sta::time_sta_ui [$early slack]]}] \
          [sta::time_sta_ui [$early margin]]
    }
  }
}

# ---------------------------------------------------------------- clock latency
dict for {clock latency} $latencies {
  lassign [dict get $latency total] early late
  lassign [dict get $latency internal] internal_early internal_late
  write_row clock $clock latency_min $early $internal_early
  write_row clock $clock latency_max $late $internal_late
}

close $handle
puts "check_view_model: $side $mode $corner $context: wrote [file tail $::env(OUT)]"
