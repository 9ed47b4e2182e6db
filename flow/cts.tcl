# ============================================================================
# cts.tcl : clock trunk, clock trees, SRAM clocks and timing repair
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

proc core_xy {inst} {
  global core_margin_x core_margin_y dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_margin_x}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $core_margin_y}]]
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
  return [expr {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![string match clk_* [$inst getName]]}]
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

# ---------------------------------------------------------------- trunk
# Root buffer and seed clock gate sit in the strip under the centre of the
# front band. The gated clock runs north from the spine buffer above the
# gate, up the centre of the front band and through the middle gap of the
# layer-3 south row, to a trunk along the middle of the lane band. Each
# lower bank pair of a column opens onto the front band and takes its
# branch from there; each upper pair opens onto the lane band and takes its
# branch from the end of the trunk. Taps carry the registers, feeders the
# clock gates of the seeder. The lane clock gates sit on the lane band's
# centre buffer itself, because their trees are the deepest.
set spine_x         [expr {$core_width / 2}]
set strip_y         [expr {$strip_height / 2}]
set gate_y          [expr {$strip_height - 2 * $row_height}]
set spine_y         [expr {$strip_height + ($domain_gap_rows + 0.5) * $row_height}]
set front_y         [expr {$strip_height + $front_band_height / 2}]
set lane_y          [expr {($l3_south_y + $macro_height + $l3_north_y) / 2}]
set mouth_x         [expr {$column_width + $macro_halo + $trunk_mouth_offset}]
set channel_x       [expr {$column_width / 2}]
set lower_channel_y [expr {$column_bottom + $macro_height + $channel_width / 2}]
set upper_channel_y [expr {$column_bottom + $pair_height + $pair_gap + $macro_height + $channel_width / 2}]
set front_step      [expr {2 * ($spine_x - $column_width) / 3}]
set lane_step       [expr {$trunk_lane_share * $core_width}]

#   node                 parent      x                                     y                 kind
set trunk_nodes [list \
  [list root             port        $spine_x                              $strip_y          trunk] \
  [list strip            root        $spine_x                              $strip_y          strip] \
  [list spine            gate        $spine_x                              $spine_y          trunk] \
  [list front            spine       $spine_x                              $front_y          trunk] \
  [list front_gates      front       $spine_x                              $front_y          feeder] \
  [list front_west       front       [expr {$spine_x - $front_step}]       $front_y          tap] \
  [list front_centre     front       $spine_x                              $front_y          tap] \
  [list front_east       front       [expr {$spine_x + $front_step}]       $front_y          tap] \
  [list l1_lower         front       $channel_x                            $lower_channel_y  tap] \
  [list l2_lower         front       [expr {$core_width - $channel_x}]     $lower_channel_y  tap] \
  [list centre           spine       $spine_x                              $lane_y           feeder] \
  [list lane             centre      $spine_x                              $lane_y           trunk] \
  [list lane_centre      lane        $spine_x                              $lane_y           tap] \
  [list west             lane        [expr {$spine_x - $lane_step}]        $lane_y           trunk] \
  [list lane_west        west        [expr {$spine_x - $lane_step}]        $lane_y           tap] \
  [list west_end         west        $mouth_x                              $lane_y           trunk] \
  [list lane_west_end    west_end    $mouth_x                              $lane_y           tap] \
  [list l1_upper         west_end    $channel_x                            $upper_channel_y  tap] \
  [list east             lane        [expr {$spine_x + $lane_step}]        $lane_y           trunk] \
  [list lane_east        east        [expr {$spine_x + $lane_step}]        $lane_y           tap] \
  [list east_end         east        [expr {$core_width - $mouth_x}]       $lane_y           trunk] \
  [list lane_east_end    east_end    [expr {$core_width - $mouth_x}]       $lane_y           tap] \
  [list l2_upper         east_end    [expr {$core_width - $channel_x}]     $upper_channel_y  tap] \
]

set port_net  [[$block findBTerm $core_clock] getNet]
set seed_gate [$block findInst $seed_gate_name]
if {$seed_gate eq "NULL"} {
  error "cts: no seed clock gate $seed_gate_name"
}
set gated_net [[$seed_gate findITerm GCLK] getNet]
place_at $seed_gate $spine_x $gate_y

# Loads as they stand: strip registers on the port, seeder registers and
# clock gates behind the seed clock gate
set loads(strip)  {}
set loads(seed)   {}
set loads(feeder) {}
foreach side {strip seed} net [list $port_net $gated_net] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $seed_gate} {
      continue
    }
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      lappend loads(feeder) $iterm
    } else {
      lappend loads($side) $iterm
    }
  }
}

set node_net(port) $port_net
set node_net(gate) $gated_net
set trunk_cells {}
foreach kind {strip tap feeder} {
  set ends($kind) {}
}
foreach node $trunk_nodes {
  lassign $node name parent x y kind
  set inst [clock_buffer clk_$name $trunk_buffer $node_net($parent) $x $y]
  set node_net($name) [output_net $inst]
  lappend trunk_cells $inst
  if {$kind ne "trunk"} {
    lappend ends($kind) [list $name $x $y $node_net($name)]
  }
}
[$seed_gate findITerm CLK] connect $node_net(root)

# ---------------------------------------------------------------- sinks
# Every clock pin moves to the nearest end of its kind on its own side of
# the layer-3 south row, since no clock wire should cross the row twice.
set band_split_y [expr {$l3_south_y + $macro_height / 2}]
proc nearest_end {candidates inst} {
  lassign [core_xy $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate name end_x end_y net
    if {[llength $candidates] > 1 && ($y < $::band_split_y) != ($end_y < $::band_split_y)} {
      continue
    }
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach side {strip seed feeder} kind {strip tap feeder} {
  foreach iterm $loads($side) {
    set net [nearest_end $ends($kind) [$iterm getInst]]
    $iterm disconnect
    $iterm connect $net
  }
}
foreach kind {strip tap feeder} {
  foreach end $ends($kind) {
    lassign $end name x y net
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$kind eq "feeder" && $fanout > $tree_fanout} {
      error "cts: feeder $name drives $fanout clock pins"
    }
    puts [format "cts: %-6s %-14s at %8.2f %8.2f with %5d clock pins" $kind $name $x $y $fanout]
  }
}

# Trees grow below every tap and every clock gate of the seeder, and on
# hclk in the strip. The trunk is kept as built.
set tree_nets {}
set tree_roots {}
foreach kind {strip tap} {
  foreach end $ends($kind) {
    lappend tree_nets [[lindex $end 3] getName]
    lappend tree_roots [$block findInst clk_[lindex $end 0]]
  }
}
foreach end $ends(feeder) {
  foreach iterm [[lindex $end 3] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isInputSignal] && [$gate findITerm GCLK] ne "NULL"} {
      lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
      lappend tree_roots $gate
    }
  }
}
set bus_net [[$block findBTerm $bus_clock] getNet]
lappend tree_nets [$bus_net getName]

join_domains
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- tree
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets             $tree_nets \
  -buf_list             $tree_buffers \
  -sink_clustering_size $tree_fanout \
  -max_skew             $tree_max_skew

# ---------------------------------------------------------------- balance
# The builder balances each tree on its own, so the roots of the trees are
# evened out here: each one is delayed by a chain of buffers in front of
# its input until its latest register comes as late as the latest of all.
proc cone_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out  [output_net $inst]
    if {$out ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
      lappend sinks {*}[cone_sinks $out]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property -object_type pin $pin arrival_max_rise])}]
  }
  return $latest
}

foreach root $tree_roots {
  set cone([$root getName]) [cone_sinks [output_net $root]]
}

set pad_count 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set target 0.0
  foreach root $tree_roots {
    set late([$root getName]) [latest_arrival $cone([$root getName])]
    set target [expr {max($target, $late([$root getName]))}]
  }
  set worst 0.0
  set added 0
  foreach root $tree_roots {
    set name [$root getName]
    set short [expr {$target - $late($name)}]
    set worst [expr {max($worst, $short)}]
    set pads [expr {int($short / $balance_step)}]
    lassign [core_xy $root] x y
    for {set index 0} {$index < $pads} {incr index} {
      set input [clock_input $root]
      set upstream [$input getNet]
      $input disconnect
      set pad [clock_buffer clk_pad_$pad_count $balance_buffer $upstream $x $y]
      $input connect [output_net $pad]
      incr pad_count
      incr added
    }
  }
  puts [format "cts: balance round %d, latest register %.3f ns, widest gap %.3f ns, %d buffers added" \
    $round $target $worst $added]
  if {$added == 0} {
    break
  }
  join_domains
  detailed_placement
}

# ---------------------------------------------------------------- SRAM clocks
# Each macro is hung on the tree of its own read data registers. Every net
# above those registers is a candidate, taken directly or through one new
# buffer beside the macro, and the one whose clock comes nearest the
# planned lead is used. Drivers at the fanout limit are passed over.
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
      set error [expr {abs($at + $delay - $wanted)}]
      if {$room >= $need && ($best eq "" || $error < [lindex $best 0])} {
        set best [list $error $net $way]
      }
    }
    if {$at < $wanted - $macro_buffer_delay || [lsearch -exact $trunk_cells $inst] >= 0} {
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
# corner, and skew the spread of those arrivals within each clock.
foreach clock [list $core_clock $bus_clock] {
  set arrivals {}
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    if {[trace_clock [$clk getNet]] eq $clock} {
      lappend arrivals [get_property -object_type pin "[$inst getName]/CLK" arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set register_count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $register_count}]
  puts [format "cts: %s at %d registers, latency %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $clock $register_count [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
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
