# ============================================================================
# place.tcl : scan insertion, placement, chain stitching and repair
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/domains.tcl

# ---------------------------------------------------------------- read
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
define_corners slow
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_db $::env(IN_DB)

read_sdc $::env(SDC_FILE)
set_wire_corners slow
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "place: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------- scan flops
# Every flop is replaced by the scan flop of the same reset and drive, with
# its name, group and connections, and its scan enable on scan_en. The
# kit's flops cannot swap masters in place, since the scan flop has two
# more pins.
set scan_enable_net [port_net $scan_enable]
set scan_masters {}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
      error "place: no scan flop for $master_name ([$inst getName])"
    }
    continue
  }
  set scan_name [dict get $scan_flop_map $master_name]
  dict set scan_masters $scan_name 1
  set name  [$inst getName]
  set group [$inst getGroup]
  set pins  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "place: $swapped flops replaced by scan flops"
connect_supplies

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- spares
# Spare clusters are fixed in both domains' rows now, before the chains
# and the first legalization. A case may edit the loaded design or the
# spare table here to show a fault.
source $::env(FLOW_DIR)/spares.tcl
if {[info exists ::env(PLACE_EDIT)] && $::env(PLACE_EDIT) ne ""} {
  source $::env(PLACE_EDIT)
}

# ---------------------------------------------------------------- chains
# Chains 0 to 15 take the seeder's flops, cut into a grid of equal counts
# by place; chain 16 takes the strip's clk_core flops and chain 17 its hclk
# flops. Flops of the spare table stay off the chains; each must be a
# tied spare, and every other scan flop must end on a chain. A synchronizer's first stage is chained straight into its own
# second stage, so that no chain ends on it and its output reaches nothing
# but that stage.
proc flop_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are single flops, or the two stages of a synchronizer in order
set second_of {}
set followers {}
foreach inst [$block getInsts] {
  if {![dict exists $scan_masters [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp $sync_first_pattern [$inst getName]]} {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  foreach load [$q getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [dict exists $scan_masters [[[$load getInst] getMaster] getName]]} {
      dict set second_of [$inst getName] [$load getInst]
      dict set followers [[$load getInst] getName] 1
      break
    }
  }
}

puts "place: [dict size $second_of] synchronizer stages kept ahead of their second stage"

foreach chain_name {seed strip_core strip_bus} {
  set units($chain_name) {}
}
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![dict exists $scan_masters [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  incr scan_flops
  if {[dict exists $spare_names $name]} {
    if {![is_tied_spare $inst]} {
      error "place: the spare table lists $name, which is not a tied spare"
    }
    incr spare_flops
    continue
  }
  if {[dict exists $followers $name]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  set clock [trace_clock [[$inst findITerm CLK] getNet]]
  set side  [cell_side $inst]
  if {$side eq "seed" && $clock eq $core_clock} {
    set key seed
  } elseif {$side eq "strip" && $clock eq $core_clock} {
    set key strip_core
  } elseif {$side eq "strip" && $clock eq $bus_clock} {
    set key strip_bus
  } else {
    error "place: flop $name has clock '$clock' in the $side domain"
  }
  lappend units($key) [list {*}[flop_xy [lindex $members end]] $members]
}

# Serpentine through bands of rows: northward along the west half of the
# chain's area and back south along the east half, so that both ends of
# every chain lie near the strip.
proc snake {units} {
  global snake_band dbu
  set band [expr {round($snake_band * $dbu)}]
  set units [lsort -integer -index 0 $units]
  set half  [expr {[llength $units] / 2}]
  set order {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {up down} {
    set rows {}
    foreach unit $part {
      dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

proc split_even {items parts index} {
  set count [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange [lsort -integer -index $index $items] $first $last]
  }
  return $result
}

set chain_units {}
set seed_columns [expr {int(sqrt($seed_chains))}]
set seed_rows    [expr {$seed_chains / $seed_columns}]
foreach column [split_even $units(seed) $seed_columns 0] {
  foreach area [split_even $column $seed_rows 1] {
    lappend chain_units [snake $area]
  }
}
lappend chain_units [snake $units(strip_core)] [snake $units(strip_bus)]
if {[llength $chain_units] != $scan_chains} {
  error "place: [llength $chain_units] chains, not $scan_chains"
}

# ---------------------------------------------------------------- chain outputs
# The seed chains leave the seeder through a clamp in the strip, and every
# scan_out is gated by scan_mode so that it is constant outside scan. The
# RTL already holds a clamp for each seed scan output, fed a constant and
# read by nothing until now; these are taken in bit order. Clamps and gates
# are moved into the strip below their scan_out pin.
set iso_n  ""
set spares {}
foreach inst [[strip_group] getInsts] {
  if {![regexp $iso_clamp_pattern [$inst getName]] || [[$inst getMaster] getName] ne $clamp_cell} {
    continue
  }
  set iso_n [[$inst findITerm B] getNet]
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> bit
    lappend spares [list $bit $inst]
  }
}
if {$iso_n eq ""} {
  error "place: no isolation clamp matches $iso_clamp_pattern"
}
set spares [lsort -integer -index 0 $spares]
puts "place: [llength $spares] clamps of the RTL serve the seed chains"

set scan_mode_net [port_net $scan_mode]
set and_master    [$db findMaster $clamp_cell]
set buffer_master [$db findMaster sg13g2_buf_1]
set strip         [strip_box]
set cell_row_y    [expr {[$strip yMin] + ([$strip yMax] - [$strip yMin]) / 2}]

proc strip_cell {name master x} {
  set inst [odb::dbInst_create $::block $master $name]
  [strip_group] addInst $inst
  move_below $inst $x
  return $inst
}

proc move_below {inst x} {
  $inst setLocation $x $::cell_row_y
  $inst setPlacementStatus PLACED
}

# A tie cell whose output lost its last reader goes too
proc drop_idle_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [[[$iterm getInst] getMaster] getName] eq $::tie_low_cell} {
      odb::dbInst_destroy [$iterm getInst]
      odb::dbNet_destroy $net
      return
    }
  }
}

set flops_chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net "$scan_in_port\[$chain\]"]
  foreach unit [lindex $chain_units $chain] {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      incr flops_chained
    }
  }

  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set out_net   [$out_bterm getNet]
  set pin_x     [lindex [$out_bterm getFirstPinLocation] 1]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[[$tie getMaster] getName] eq $tie_low_cell} {
      odb::dbInst_destroy $tie
    }
  }

  if {$chain < $seed_chains && $chain < [llength $spares]} {
    set clamp [lindex $spares $chain 1]
    set input [$clamp findITerm A]
    set constant [$input getNet]
    $input disconnect
    if {$constant ne "NULL"} {
      drop_idle_tie $constant
    }
    $input connect $previous
    move_below $clamp $pin_x
    set previous [[$clamp findITerm X] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_clamped_$chain"]
      [$clamp findITerm X] connect $previous
    }
  } elseif {$chain < $seed_chains} {
    set clamp [strip_cell "scan_clamp_$chain" $and_master $pin_x]
    [$clamp findITerm A] connect $previous
    [$clamp findITerm B] connect $iso_n
    set previous [odb::dbNet_create $block "scan_clamped_$chain"]
    [$clamp findITerm X] connect $previous
  }
  set gate [strip_cell "scan_gate_$chain" $and_master $pin_x]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block "scan_gated_$chain"]
  [$gate findITerm X] connect $gated

  # buffer_ports passes over outputs that case analysis holds constant
  set port_buffer [strip_cell "scan_out_buffer_$chain" $buffer_master $pin_x]
  [$port_buffer findITerm A] connect $gated
  [$port_buffer findITerm X] connect $out_net
}
puts "place: $flops_chained flops stitched into $scan_chains chains, $spare_flops spare flops left off them"
if {$flops_chained != $scan_flops - $spare_flops} {
  error "place: [expr {$scan_flops - $spare_flops - $flops_chained}] functional scan flops are on no chain"
}
foreach chain_name {seed strip_core strip_bus} {
  puts "place: [llength $units($chain_name)] units on the $chain_name chains"
}
connect_supplies

# Clamps stay the kit cells that the RTL placed, with the enable on B, so
# that repair neither resizes them nor swaps their inputs.
foreach inst [$block getInsts] {
  if {[regexp $clamp_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ---------------------------------------------------------------- port buffers
# Every switching port gets its own buffer at the pin, so that the outside
# driver and load see one cell and the inside wires are repaired alone.
# The buffers and the pins' own nets are kept from repair, which can
# otherwise rebuffer a pin's net without its buffer and leave logic on the
# pin (rst_core_n in revision 5's first layout).
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      set buffered 1
      incr port_buffers
    }
  }
  if {$buffered} {
    $net setDoNotTouch 1
  }
}
puts "place: $port_buffers port buffers kept from repair"

# ---------------------------------------------------------------- repair
# Buffers that placement added on nets between the strip and the seeder
# are first moved to their own domain, then repair mends the long wires
# that this leaves. The second round repairs what legalization moved.
# Scan enable and scan mode are constant in this mode, so repair is told
# to buffer them too, which builds the scan enable's tree.
foreach round {1 2} {
  join_domains
  estimate_parasitics -placement
  repair_design -case_ports
  join_domains
  detailed_placement
}
# ---------------------------------------------------------------- timing repair
# Synthesis leaves weak gates on some long wires of the binner and the
# sequencer (1.2 ns on one o21ai_1 in run R9's placement), so setup is
# repaired here, and the clock tree starts from a placement within the period.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_domains
detailed_placement

check_placement
source $::env(FLOW_DIR)/check_domains.tcl

# ---------------------------------------------------------------- report
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns

# ---------------------------------------------------------------- save
write_db $::env(OUT_DIR)/$design_name.odb
write_def $::env(OUT_DIR)/$design_name.def
