# ============================================================================
# handoff.tcl : timing view of one mode and corner, and the abstract
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

# ---------------------------------------------------------------- read
# One corner a session: with several loaded, a fast view would take the
# slow corner's clock-to-output delays and hide hold misses at the top.
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(VIEW_SRAM_LIB)
read_db $::env(IN_DB)
read_spef $::env(VIEW_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_VIEW)     1
set ::clock_tree_built  1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------- write
# The router's timer by default times two inputs of a gate that carry one
# signal as switching together, which makes such a gate faster on early
# paths. The sign-off's timer and OpenSTA, which a chip reads the model
# with, time each input alone. The model is written as the sign-off times
# the block: at its default, seed_ready's hold read up to 41 ps above the
# block's, through one sg13g2_a22oi_1 whose rise took 0.0807 ns for
# 0.1138 ns (integration notes, section 9.3).
set_joint_inputs 0
set name ${design_name}_${mode}_${corner}
set model $::env(OUT_DIR)/$name.lib
write_timing_model -library_name $name -cell_name $design_name $model

# ---------------------------------------------------------------- derates
# The model writer leaves the derates out of the delay arcs, so the
# tool's own step scales them by the constraints' factors.
source $::env(MODEL_DERATES)

# ---------------------------------------------------------------- abstract
# The writer blocks every layer in use over the whole die, TopMetal1 too,
# which would cover the supply taps. TopMetal1 is blocked again over the
# grid alone, less the taps, so that the chip reaches them from TopMetal2.
proc subtract {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut  a0 b0 a1 b1
  if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$b0 > $y0} { lappend pieces [list $x0 $y0 $x1 $b0] }
  if {$b1 < $y1} { lappend pieces [list $x0 $b1 $x1 $y1] }
  set m0 [expr {max($y0, $b0)}]
  set m1 [expr {min($y1, $b1)}]
  if {$a0 > $x0} { lappend pieces [list $x0 $m0 $a0 $m1] }
  if {$a1 < $x1} { lappend pieces [list $a1 $m0 $x1 $m1] }
  return $pieces
}

proc block_grid_only {lef top_layer} {
  set block     [ord::get_db_block]
  set dbu       [$block getDbUnitsPerMicron]

  set taps {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_layer} {
          lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set grid {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $top_layer} {
          continue
        }
        set pieces [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        foreach tap $taps {
          set pieces [concat {*}[lmap piece $pieces { subtract $piece $tap }]]
        }
        lappend grid {*}$pieces
      }
    }
  }
  if {![llength $grid] || ![llength $taps]} {
    error "handoff: no $top_layer grid or taps in the layout"
  }

  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set rewritten {}
  set in_obs 0
  set skipping 0
  set replaced 0
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $text eq "END"} {
      set in_obs 0
      set skipping 0
    } elseif {$in_obs && [regexp {^LAYER\s+(\S+)} $text -> layer]} {
      set skipping [expr {$layer eq $top_layer}]
      if {$skipping} {
        lappend rewritten $line
        foreach rect $grid {
          lappend rewritten [format "     RECT  %s ;" [join [lmap value $rect { expr {$value / double($dbu)} }]]]
        }
        incr replaced
        continue
      }
    }
    if {!$skipping} {
      lappend rewritten $line
    }
  }
  if {$replaced != 1} {
    error "handoff: [file tail $lef] has no single $top_layer obstruction to replace"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $rewritten "\n"]
  close $handle
  puts "handoff: wrote [file tail $lef], $top_layer blocked by [llength $grid] grid pieces around [llength $taps] taps"
}

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  block_grid_only $::env(VIEW_LEF) TopMetal1
}
