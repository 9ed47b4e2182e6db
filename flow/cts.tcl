# ============================================================================
# cts.tcl : clock trees, SRAM clocks and timing repair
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

# The scan enable is left free from here on, so that repair builds its tree
set ::env(SDC_SCAN_FREE) 1
read_sdc $::env(SDC_FILE)
set_wire_corners {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc place_at {inst x y} {
  global core_margin_x core_margin_y site_width row_height
  set x [expr {$core_margin_x + [snap_down $x $site_width]}]
  set y [expr {$core_margin_y + [snap_down $y $row_height]}]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A clock buffer from a net, at a place in core coordinates. Its output net
# takes another name than the cell, since netlist readers refuse a cell and
# a net of one name.
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net  [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  place_at $inst $x $y
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# ---------------------------------------------------------------- buffer chains
# Repair can string long chains of single buffers along one wire, which
# cost more delay than a proper repeater and can stall later repair. Such
# chains are taken out before the tree, and repair buffers their nets
# again afterwards.
proc is_data_buffer {inst} {
  return [expr {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![string match clk_* [$inst getName]] &&
                ![$inst isDoNotTouch]}]
}

proc buffer_chains {limit} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![is_data_buffer $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    set head 1
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [is_data_buffer [$iterm getInst]] && [llength [$input getITerms]] == 2} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }
    set chain [list [$inst getName]]
    set cell $inst
    while {1} {
      set output [[$cell findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] != 2} {
        break
      }
      set next ""
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [is_data_buffer [$iterm getInst]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend chain [$next getName]
      set cell $next
    }
    if {[llength $chain] >= $limit} {
      lappend chains $chain
    }
  }
  return $chains
}

set chains [buffer_chains $chain_limit]
set chain_cells [concat {*}$chains]
# remove_buffers without names would take out every buffer of the design
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
}
puts "cts: [llength $chains] chains of $chain_limit or more buffers taken out, [llength $chain_cells] buffers"

# ---------------------------------------------------------------- SRAM clocks
# The macros' clock pins leave the net before the tree is built and are
# hung on the register tree afterwards, so the tree builder makes no macro
# tree of its own.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  lappend macros $inst
  foreach pin $macro_clock_pins {
    [$inst findITerm $pin] disconnect
  }
}
puts "cts: clock pins of [llength $macros] macros taken off the tree"

# ---------------------------------------------------------------- clock gates
# Every cell with a GCLK pin is a clock gate, at any depth. A gate behind
# the seed clock gate belongs to the seeder. Any other gate, on clk_core
# ahead of the seed gate or on hclk, stays in the strip with its tree.
proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out  [output_net $inst]
    if {$out ne "NULL" && [$inst findITerm CLK] eq "NULL" && [[$inst getMaster] isBlock] == 0} {
      lappend loads {*}[clock_loads $out]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set port_net  [[$block findBTerm $core_clock] getNet]
set bus_net   [[$block findBTerm $bus_clock] getNet]
set seed_gate [$block findInst $seed_gate_name]
if {$seed_gate eq "NULL"} {
  error "cts: no seed clock gate $seed_gate_name"
}
set gated_net [[$seed_gate findITerm GCLK] getNet]

# Each gate is kept as: instance, parent gate, depth, side and clock
set gates {}
proc find_gates {net parent depth side clock} {
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {![is_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set gate_side [expr {$inst eq $::seed_gate ? "seed" : $side}]
    lappend ::gates [list $inst $parent $depth $gate_side $clock]
    find_gates [[$inst findITerm GCLK] getNet] $inst [expr {$depth + 1}] $gate_side $clock
  }
}
find_gates $port_net "" 1 strip $core_clock
find_gates $bus_net  "" 1 strip $bus_clock
foreach clock [list $core_clock $bus_clock] {
  foreach side {strip seed} {
    set gate_count [llength [lsearch -all -index 3 [lsearch -all -inline -index 4 $gates $clock] $side]]
    set deepest 0
    foreach gate $gates {
      if {[lindex $gate 4] eq $clock && [lindex $gate 3] eq $side} {
        set deepest [expr {max($deepest, [lindex $gate 2])}]
      }
    }
    if {$gate_count} {
      puts "cts: $gate_count clock gates on $clock in the [expr {$side eq "seed" ? "seeder" : "strip"}], up to $deepest deep"
    }
  }
}

# ---------------------------------------------------------------- tree
# The seed clock gate sits in the strip under the centre of the front band.
# The builder takes both clocks from their ports and builds a tree below
# every clock gate, balancing the branches behind gates against the rest
# with the delay of each gate and its own tree. Leaves and inner nodes are
# sized for eight pins and the slew aim, not for speed. The clock slew limit
# and the kit's fanout limit are set for the layout alone, so that the
# builder keeps the inner nets of the tree within them too.
set spine_x [expr {$core_width / 2}]
set gate_y  [expr {$strip_height - 2 * $row_height}]
place_at $seed_gate $spine_x $gate_y
join_domains
detailed_placement

set_max_transition $clock_slew_limit -clock_path [all_clocks]
set_max_fanout $tree_fanout [current_design]
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf             $root_buffer \
  -buf_list             $tree_buffers \
  -sink_clustering_size $tree_fanout \
  -max_slew             $tree_max_slew \
  -max_skew             $tree_max_skew
join_domains
detailed_placement

proc cone_registers {net {through_gates 0}} {
  set sinks {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      if {$through_gates} {
        lappend sinks {*}[cone_registers [[$inst findITerm GCLK] getNet] 1]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Registers that no clock reaches in this mode (behind a gate held shut)
# have no arrival and are left out.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property -object_type pin $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  return $values
}

proc latest_arrival {pins} {
  set values [arrivals $pins]
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}


# ---------------------------------------------------------------- SRAM clocks
# Each macro is hung on the tree of its own read data registers. Every net
# above those registers is a candidate, taken directly or through one new
# buffer beside the macro, and the one whose clock comes nearest the
# planned lead is used. Drivers at the fanout limit are passed over, and
# the macro pins go straight onto a net only where a large buffer drives
# it, because their load took a smaller one over the slew limit.
proc input_net {inst} {
  set iterm [clock_input $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc read_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend registers [$load getInst]
      }
    }
  }
  if {![llength $registers]} {
    error "cts: no read data register behind [$macro getName]"
  }
  return $registers
}

set macro_pin_count [llength $macro_clock_pins]
foreach macro $macros {
  set registers [read_registers $macro]
  set register_late [latest_arrival [lmap inst $registers {string cat [$inst getName] /CLK}]]
  set wanted [expr {$register_late - $macro_clock_lead}]

  set net  [[[lindex $registers 0] findITerm CLK] getNet]
  set best {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set at [get_property -object_type pin "[$inst getName]/[[$driver getMTerm] getName]" arrival_max_rise]
    set room [expr {$tree_fanout - ([llength [$net getITerms]] - 1)}]
    foreach way {direct buffered} need [list $macro_pin_count 1] delay [list 0.0 $macro_buffer_delay] {
      if {$way eq "direct" && [[$inst getMaster] getName] ni $macro_direct_drivers} {
        continue
      }
      set error [expr {abs($at + $delay - $wanted)}]
      if {$room >= $need && ($best eq "" || $error < [lindex $best 0])} {
        set best [list $error $net $way]
      }
    }
    # Where every net up to the planned arrival is full, the walk goes on
    # towards the root and the macro is clocked earlier than planned.
    if {$at < $wanted - $macro_buffer_delay && $best ne ""} {
      break
    }
    set net [input_net $inst]
  }
  if {$best eq ""} {
    error "cts: no clock net for [$macro getName]"
  }
  lassign $best error net way
  if {$way eq "buffered"} {
    set pin [$macro findITerm [lindex $macro_clock_pins 0]]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [clock_buffer clk_[string map {. _ \\ "" [ _ ] ""} [$macro getName]] $macro_clock_buffer $net \
      [expr {$pin_x / $dbu - $core_margin_x}] [expr {$pin_y / $dbu - $core_margin_y}]]
    set net [output_net $buffer]
  }
  foreach pin $macro_clock_pins {
    [$macro findITerm $pin] connect $net
  }
}

join_domains
detailed_placement
estimate_parasitics -placement
foreach macro $macros {
  set registers [lmap inst [read_registers $macro] {string cat [$inst getName] /CLK}]
  set lead [expr {[latest_arrival $registers] - [latest_arrival [list "[$macro getName]/[lindex $macro_clock_pins 0]"]]}]
  puts [format "cts: %-52s clocked %.3f ns ahead of its read registers" [$macro getName] $lead]
}

# ---------------------------------------------------------------- timing
# Port budgets follow the built tree, so the constraints are read again.
# The macros' inputs need up to 0.85 ns of hold at the slow corner, so
# they are repaired to a wider hold margin than the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] \
  [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "is_clock"]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_domains
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- report
# Latency is the late arrival of the clock at each register at the slow
# corner, and skew the spread of those arrivals within each clock. Depth
# counts the clock gates between the port and the register, the seed
# clock gate included.
proc arrival_line {label arrivals} {
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [format "%s at %d registers, latency %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

set depth_of [dict create]
proc gate_depth {net} {
  global depth_of
  set key [$net getName]
  if {[dict exists $depth_of $key]} {
    return [dict get $depth_of $key]
  }
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input [clock_input $driver]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set depth [expr {[gate_depth [$input getNet]] + [is_gate $driver]}]
    }
  }
  dict set depth_of $key $depth
  return $depth
}

foreach clock [list $core_clock $bus_clock] {
  set arrivals {}
  array unset by_depth
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [is_gate $inst] || [$clk getNet] eq "NULL"} {
      continue
    }
    if {[trace_clock [$clk getNet]] eq $clock} {
      set arrival [arrivals [list "[$inst getName]/CLK"]]
      if {[llength $arrival]} {
        lappend arrivals $arrival
        lappend by_depth([gate_depth [$clk getNet]]) $arrival
      }
    }
  }
  puts "cts: [arrival_line $clock $arrivals]"
  foreach depth [lsort -integer [array names by_depth]] {
    puts "cts: [arrival_line "$clock behind $depth gates" $by_depth($depth)]"
  }
}

# Latest and mean arrival of each gate's own registers
foreach gate $gates {
  set inst [lindex $gate 0]
  set pins [cone_registers [[$inst findITerm GCLK] getNet]]
  if {$inst eq $seed_gate || ![llength $pins]} {
    continue
  }
  set arrivals [arrivals $pins]
  if {![llength $arrivals]} {
    continue
  }
  lappend gate_late [tcl::mathfunc::max {*}$arrivals]
  lappend gate_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
if {[info exists gate_late]} {
  puts [format "cts: %d gates with registers, latest register %.3f to %.3f ns, mean %.3f to %.3f ns" \
    [llength $gate_late] [tcl::mathfunc::min {*}$gate_late] [tcl::mathfunc::max {*}$gate_late] \
    [tcl::mathfunc::min {*}$gate_mean] [tcl::mathfunc::max {*}$gate_mean]]
}

# Registers that launch or capture port paths, whose mean arrival the
# port budgets count from. Scan ports reach every scan register, so they
# are left out, as are the clocks.
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni [list $core_clock $bus_clock] && ![string match scan_* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
  lappend port_registers [get_full_name $cell]
}
foreach clock [list $core_clock $bus_clock] {
  set arrivals {}
  foreach name [lsort -unique $port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_gate $inst] || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    if {[trace_clock [[$inst findITerm CLK] getNet]] eq $clock} {
      lappend arrivals {*}[arrivals [list "$name/CLK"]]
    }
  }
  if {[llength $arrivals]} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set furthest [expr {max($mean - [tcl::mathfunc::min {*}$arrivals], [tcl::mathfunc::max {*}$arrivals] - $mean)}]
    puts [format "cts: %s, furthest %.3f ns from the mean" [arrival_line "$clock port" $arrivals] $furthest]
  }
}

set longest 0
foreach chain [buffer_chains 2] {
  set longest [expr {max($longest, [llength $chain])}]
}
puts "cts: longest chain of single buffers after repair, $longest cells"
report_clock_latency -scenes slow
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ---------------------------------------------------------------- save
join_domains
detailed_placement
check_placement
source $::env(FLOW_DIR)/check_domains.tcl
write_db $::env(OUT_DIR)/$design_name.odb
