# ============================================================================
# settings.tcl : outline, bands, grid and placement settings
# ============================================================================

# Snap a length down or to the nearest multiple of a pitch
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_near {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# A derivative's own file (FLOW_SETTINGS) is read first and holds a dict
# of the values that differ, which take the place of those set by setting.
set derivative {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

set settings_taken {}
proc setting {name value} {
  upvar #0 $name variable
  lappend ::settings_taken $name
  if {[dict exists $::derivative $name]} {
    set variable [dict get $::derivative $name]
  } else {
    set variable $value
  }
}

# ---------------------------------------------------------------- kit
set design_name          woodbridge_trs
set site_name            CoreSite
set site_width           0.48
set row_height           3.78
set track_pitch_x        0.48
set track_pitch_y        0.42
set track_layers         {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer     Metal2
set max_signal_layer     Metal5
set macro_master         RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_width          416.64
set macro_height         191.34
set tie_low_cell         sg13g2_tielo
set clamp_cell           sg13g2_and2_1

# ---------------------------------------------------------------- outline
# The core is sized from the placed area after scan, tree and repair at the
# target utilization, rows first, so that the width takes the rounding.
# Release 1.1's register clock gates took the standard cells from 2.17 to
# 2.05 mm2 (macros 1.28 mm2), so its core is smaller than 1.0's.
setting placed_area      3.31e6
set target_utilization   0.62
set aspect_ratio         1.6
set core_area            [expr {$placed_area / $target_utilization}]
set core_rows            [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height          [expr {$core_rows * $row_height}]
set core_sites           [expr {round($core_area / $core_height / $site_width)}]
set core_width           [expr {$core_sites * $site_width}]

# Margins are whole sites and rows, so the core's corner stays on both the
# site grid and the 0.42 um track grid.
set margin_sites         16
set margin_rows          2
set core_margin_x        [expr {$margin_sites * $site_width}]
set core_margin_y        [expr {$margin_rows * $row_height}]
set die_width            [expr {$core_width + 2 * $core_margin_x}]
set die_height           [expr {$core_height + 2 * $core_margin_y}]

# ---------------------------------------------------------------- bands
# Places are in core coordinates from the south-west corner. The strip
# takes an even number of rows, so its north edge falls on a VSS rail and
# never on a power rail of either domain.
set strip_target         80.0
set strip_rows           [expr {2 * int(ceil($strip_target / $row_height / 2))}]
set strip_height         [expr {$strip_rows * $row_height}]
set domain_gap_rows      1
setting front_band_height 360.0
set macro_halo           20.0
set channel_registers    40.0
set channel_width        [expr {2 * $macro_halo + $channel_registers}]
set pair_gap             [expr {2 * $macro_halo}]
set crossing_gap         60.0

# Layer-1 and layer-2 columns: halo, pair, gap, pair, halo
set column_width         $macro_width
set column_bottom        [expr {$strip_height + $macro_halo}]
set pair_height          [expr {2 * $macro_height + $channel_width}]
set column_height        [expr {2 * $macro_halo + 2 * $pair_height + $pair_gap}]
set column_top           [expr {$strip_height + $column_height}]

# Layer-3 rows, centred between the columns
set row_macros           4
set l3_row_width         [expr {$row_macros * $macro_width + ($row_macros - 1) * $crossing_gap}]
set l3_row_x             [snap_down [expr {($core_width - $l3_row_width) / 2}] $site_width]
set l3_end_opening       [expr {$l3_row_x - $column_width}]
set l3_south_y           [snap_near [expr {$strip_height + $front_band_height}] $row_height]
set l3_north_y           [expr {$core_height - $macro_height}]
set lane_band_height     [expr {$l3_north_y - $l3_south_y - $macro_height}]

set min_row_piece        $crossing_gap

# ---------------------------------------------------------------- domains
set seed_pattern         {^u_seed[./]}
set strip_region         strip
set strip_domain         AON
set aon_net              VDD_AON
set seed_net             VDD_SEED
set ground_net           VSS
set cell_power_pin       VDD
set cell_ground_pin      VSS
set macro_power_pins     {VDD! VDDARRAY!}
set macro_ground_pins    {VSS!}
# Cells that may take a seeder signal into the strip
set clamp_pattern        {^u_iso_(lo|hi)\M|^scan_clamp_|^spare_iso_(lo|hi)_}

# ---------------------------------------------------------------- pins
set pin_order_file       doc/interface.rst
set pin_layer            Metal2
set centre_pin           clk_core
set pin_corner_keepout   20.0
set pin_width            0.20
set pin_depth            2.0

# The order is the literal block between the pin-order markers of the
# interface specification: one pin or bus per line, a bus as
# name[first:last] with its first bit furthest west.
proc read_pin_order {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {\.\. pin-order-begin\n(.*?)\n\.\. pin-order-end} $text -> listing]} {
    error "no pin-order block in $file"
  }
  set order {}
  foreach line [split $listing "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "::"} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend order "$bus\[$bit\]"
      }
    } elseif {[regexp {^\w+$} $line]} {
      lappend order $line
    } else {
      error "cannot read pin line '$line' in $file"
    }
  }
  return $order
}

# ---------------------------------------------------------------- grid
# Rails match the cells' 0.44 um supply pins. Metal5 straps lie in the
# middle of a row, clear of the rails' via stacks, every eighth row. They
# are 2.4 um wide, because the half-width via stack on the strip's top rail
# comes within 0.22 um of a 2.5 um strap, under the 0.24 um that wide
# Metal5 needs. The TopMetal1 pitch of 126 sites keeps the estimated
# spreading resistance from a tap well under the 0.9 ohm that the IR budget
# allows. Over the macros a Metal5 pair every 20 um crosses each Metal4
# supply pin.
set rail_width           0.44
set m5_strap_rows        8
set m5_strap_width       2.4
set m5_strap_pitch       [expr {$m5_strap_rows * $row_height}]
set m5_strap_offset      [expr {1.5 * $row_height}]
set tm1_strap_sites      126
set tm1_strap_width      6.0
set tm1_strap_pitch      [expr {$tm1_strap_sites * $site_width}]
set tm1_strap_offset     [expr {$tm1_strap_pitch / 4}]
set macro_strap_width    2.0
set macro_strap_pitch    20.0
set macro_strap_offset   5.0
set tap_height           10.0

# Taps: VDD_AON evenly along the strip, VDD_SEED in the middle of each
# third of the width at two heights, and VSS on the next VSS strap east of
# each VDD_SEED tap.
set aon_tap_count        4
set seed_tap_columns     3
set seed_tap_heights     {0.35 0.75}
set aon_taps             {}
for {set index 0} {$index < $aon_tap_count} {incr index} {
  lappend aon_taps [list [expr {($index + 0.5) * $core_width / $aon_tap_count}] [expr {$strip_height / 2}]]
}
set seed_taps            {}
foreach fraction $seed_tap_heights {
  for {set index 0} {$index < $seed_tap_columns} {incr index} {
    lappend seed_taps [list [expr {($index + 0.5) * $core_width / $seed_tap_columns}] [expr {$fraction * $core_height}]]
  }
}

# ---------------------------------------------------------------- scan
set scan_flop_map {
  sg13g2_dfrbpq_1        sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2        sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1         sg13g2_sdfrbp_1
  sg13g2_dfrbp_2         sg13g2_sdfrbp_2
}
set scan_chains          18
set seed_chains          16
set core_clock           clk_core
set bus_clock            hclk
set scan_enable          scan_en
set scan_mode            scan_mode
set scan_in_port         scan_in
set scan_out_port        scan_out
set iso_clamp_pattern    {^u_iso_lo\M}
set sync_first_pattern   {stage1}
set snake_rows           10
set snake_band           [expr {$snake_rows * $row_height}]

# ---------------------------------------------------------------- spares
# Spare clusters for a later metal-only change, derived in the
# implementation plan's section on ECO provision: the mix of one cluster
# (cell, count), the grid pitch of the seeder's clusters in both
# directions and that of the strip's along its length. Each tie cell holds
# at most eight inputs, the kit's fanout limit. A strip cluster's AND2 and
# OR2 are named as clamps, so that a crossing added later passes the clamp
# checks. Every standard cell must lie within the reach limit of a cluster
# of its domain, and the routed design within one point of release 1.1's
# 62.5% utilization, since the outline stays. A derivative in its own
# outline keeps within one point of the 62% target.
set spare_seed_mix {
  sg13g2_inv_1 2  sg13g2_buf_2 1  sg13g2_buf_4 1  sg13g2_nand2_1 2  sg13g2_nor2_1 2
  sg13g2_a21o_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_xor2_1 1  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1  sg13g2_sdfrbpq_1 2
}
set spare_strip_mix {
  sg13g2_and2_1 2  sg13g2_or2_1 1  sg13g2_inv_1 2  sg13g2_buf_2 2  sg13g2_nand2_1 2
  sg13g2_nor2_1 2  sg13g2_a21o_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_xor2_1 1
  sg13g2_mux2_1 1  sg13g2_sdfrbpq_1 3
}
set spare_seed_pitch      250.0
set spare_strip_pitch     370.0
set spare_reach_limit     250.0
setting spare_utilization_limit 0.635
set spare_tie_cell        sg13g2_tielo
set spare_tie_fanout      8
set spare_clamp_high_cell sg13g2_or2_1
set spare_pattern         {^spare_}

# ---------------------------------------------------------------- place
# The check allows the placed design four points over the target before
# the outline must be derived again from the measured area.
set place_density        0.70
set utilization_margin   0.04
set utilization_limit    [expr {$target_utilization + $utilization_margin}]

# ---------------------------------------------------------------- clock tree
# The kit's fanout limit of 8 holds on clock nets too. Tree buffers are
# sized for eight pins and the slew aim rather than for speed. The aim is
# set at the slow corner, 30 ps under the 150 ps clock slew limit that
# sign-off applies at the typical corner. Trees of buf_2 and buf_4 alone
# came out deeper and drew more (run R22). A skew bound of 0.30 ns lets the
# free branches end a little before the deepest gated ones instead of
# being delayed to them, which saved about 3 mW of tree.
set seed_gate_name       u_seed_clock_gate.u_cell              ;# root of the seeder's clock
set macro_clock_pins     {A_CLK A_BIST_CLK}                    ;# hung on the register tree
set root_buffer          sg13g2_buf_16                         ;# root of each tree
set tree_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} ;# leaves and inner nodes
set tree_fanout          8                                     ;# kit fanout limit
set tree_max_slew        0.12                                  ;# slew aim at register pins
set clock_slew_limit     0.15                                  ;# limit on every clock net
set tree_max_skew        0.30                                  ;# lets free branches trail the deepest gates
set chain_limit          6                                     ;# repair chains taken out

# Each macro clock is planned 0.3 ns ahead of its read data registers.
set macro_clock_lead     0.3                                   ;# macro clock ahead of its registers
set macro_clock_buffer   sg13g2_buf_4                          ;# buffer beside a macro
set macro_buffer_delay   0.1                                   ;# its delay
set macro_direct_drivers {sg13g2_buf_8 sg13g2_buf_16}          ;# may take macro pins directly

# ---------------------------------------------------------------- timing repair
set hold_uncertainty     0.05
set setup_margin         0.0
set hold_margin          0.08                                  ;# 0.03 left 14 ps at sign-off
set macro_hold_margin    0.1

# ---------------------------------------------------------------- route
# Capacity cuts on the lower layers speed up detailed routing. Routing
# starts only within the setup limit below, and fill is plain fill cells,
# because the kit's decap cells break a Metal1 rule. The limit is wide,
# because global-route slack here reads about 2 ns worse than the routed
# and extracted design: routes from -1.21 and -2.62 ns closed at +0.04 and
# +0.03 ns after one ECO round (runs R7 and R10).
set route_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set vertical_layers      {Metal2 Metal4}
set antenna_cell         sg13g2_antennanp
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_setup_limit    3.0
set extraction_rules     rcx_patterns.rules

# ---------------------------------------------------------------- wire corners
# Sign-off scales extracted wire capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, and takes the kit's via resistances (ohms) from its
# technology LEF. The platform's RC script has the vias ten times lower, so
# estimates and extraction here use the kit's values and the same factors.
set wire_cap_factor      {slow 1.12 fast 0.88}
set via_resistance       {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_wire_corners {corners} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file

  foreach corner $corners {
    set factor [dict get $::wire_cap_factor $corner]
    set layers 0
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
        set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $factor}]
        incr layers
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
        set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $factor}]
      }
    }
    if {$layers == 0} {
      error "settings: no layer values in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    dict for {via ohms} $::via_resistance {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
  set tech [ord::get_db_tech]
  dict for {via ohms} $::via_resistance {
    [$tech findLayer $via] setResistance $ohms
  }
}

# Extracts once, then gives each corner its own copy with the scaled unit
proc extract_corners {spef corners} {
  set tech [ord::get_db_tech]
  dict for {via ohms} $::via_resistance {
    [$tech findLayer $via] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
  write_spef $spef
  foreach corner $corners {
    set factor [dict get $::wire_cap_factor $corner]
    set copy [file rootname $spef].$corner.spef
    exec sed -e "1,40s/^\\*C_UNIT 1 PF/*C_UNIT $factor PF/" $spef > $copy
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $factor PF" $copy}]} {
      error "settings: $copy has no scaled capacitance unit"
    }
    read_spef -corner $corner $copy
  }
}

# ---------------------------------------------------------------- eco
# Routing moves neighbours and clock trunks whatever the ECO touches, so
# each round is extracted and timed again, and rounds repeat until hold at
# the fast corner keeps its margin or three have run.
set eco_rounds           3

# ---------------------------------------------------------------- derivative check
foreach name [dict keys $derivative] {
  if {$name ni $settings_taken} {
    error "settings: $::env(FLOW_SETTINGS) sets $name, which no setting takes"
  }
}
