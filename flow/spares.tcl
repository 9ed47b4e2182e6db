# ============================================================================
# spares.tcl : spare cell clusters for later metal-only changes
# ============================================================================
#
# Sourced by place.tcl after global placement and before the chains are
# stitched. Clusters stand on a grid that is derived from the floorplan in
# the database: the seeder's rows above the strip and the strip's own rows.
# Each cluster goes to the nearest free row piece of its own domain, clear
# of macros and their halos, and is fixed there (FIRM), so that later
# placement, repair and legalization leave it where it is. Every input of a
# spare is tied low: each output is then constant, the flops are held in
# reset with their clock low and scan enable inactive, and the cells draw
# leakage only. The implementation plan's section on ECO provision derives
# the mix, the count and the pitch.
#
# Writes $OUT_DIR/spares.tsv, the spare table that the later checks read.

# ---------------------------------------------------------------- geometry
proc spare_um {value} {
  return [expr {round($value * $::dbu)}]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Hard obstacles: macros and the placement blockages of their halos
proc spare_obstacles {} {
  set obstacles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $obstacles
}

# Row pieces of one side: the strip's rows, or the seeder's rows above the
# free row that separates the domains
proc spare_rows {side} {
  set strip [strip_box]
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set inside [expr {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]}]
    if {($side eq "strip") != $inside} {
      continue
    }
    if {$side eq "seed" && [$box yMin] < $::spare_seed_floor} {
      continue
    }
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
      [[$row getSite] getWidth]]
  }
  return $rows
}

# The nearest place of a cluster of width w to a point, on a row piece of
# its side, on the site grid, clear of obstacles and of earlier clusters
proc spare_place {rows obstacles cx cy width} {
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site
    if {$x1 - $x0 < $width} {
      continue
    }
    set x [expr {min(max(round($cx - $width / 2.0), $x0), $x1 - $width)}]
    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
    set box [list $x $y0 [expr {$x + $width}] $y1]
    set clear 1
    foreach obstacle $obstacles {
      if {[boxes_overlap $box $obstacle]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set distance [expr {abs($x + $width / 2 - $cx) + abs(($y0 + $y1) / 2 - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y0 $orient $box]
    }
  }
  if {$best eq ""} {
    error "spares: no free row piece for a cluster near ([expr {$cx / $::dbu}], [expr {$cy / $::dbu}]) um"
  }
  return [lrange $best 1 end]
}

# ---------------------------------------------------------------- cells
# A cluster's cells in row order, with a tie cell ahead of each group of
# up to spare_tie_fanout inputs. Returns a list of {name master} pairs.
proc spare_short {master} {
  regsub {^sg13g2_} $master {} short
  return $short
}

proc spare_cluster_cells {cluster mix} {
  global db
  set cells {}
  set ties 0
  set room 0
  foreach {master count} $mix {
    set master_obj [$db findMaster $master]
    if {$master_obj eq "NULL"} {
      error "spares: no cell $master in the kit"
    }
    set inputs 0
    foreach mterm [$master_obj getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      if {$room < $inputs} {
        lappend cells [list spare_${cluster}_tielo_$ties $::spare_tie_cell]
        incr ties
        set room $::spare_tie_fanout
      }
      if {$master eq $::clamp_cell} {
        set name spare_iso_lo_${cluster}_$index
      } elseif {$master eq $::spare_clamp_high_cell} {
        set name spare_iso_hi_${cluster}_$index
      } else {
        set name spare_${cluster}_[spare_short $master]_$index
      }
      lappend cells [list $name $master]
      incr room -$inputs
    }
  }
  return $cells
}

proc spare_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[$::db findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

# Creates one cluster at its place and ties every input low
proc spare_build {cluster side cells place} {
  global block db spare_table
  lassign $place x y orient
  set tie_net ""
  set tie_nets {}
  set made {}
  foreach cell $cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "spares: cannot create $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$side eq "strip"} {
      [strip_group] addInst $inst
    }
    incr x [[$inst getMaster] getWidth]
    if {$master eq $::spare_tie_cell} {
      set tie_net [odb::dbNet_create $block "${name}_net"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend tie_nets $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
    }
    set rail [expr {$side eq "strip" ? $::aon_net : $::seed_net}]
    lappend spare_table [list $cluster $side $rail [expr {double($x - [[$inst getMaster] getWidth]) / $::dbu}] \
      [expr {double($y) / $::dbu}] $master $name]
    dict set ::spare_names $name 1
    lappend made $inst
  }
  lappend ::spare_tie_nets {*}$tie_nets
  return $made
}

# ---------------------------------------------------------------- grid
# Points of a grid of cells no larger than the pitch over a box, each at
# the centre of its cell
proc spare_grid {x0 y0 x1 y1 pitch_x pitch_y} {
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch_x)))}]
  set rows    [expr {max(1, int(ceil(double($y1 - $y0) / $pitch_y)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                           [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return [list $columns $rows $points]
}

set spare_table {}
set spare_tie_nets {}
set spare_names [dict create]
set core   [$block getCoreArea]
set strip  [strip_box]
set spare_seed_floor [expr {[$strip yMax] + [spare_um $row_height] * $domain_gap_rows}]
set obstacles [spare_obstacles]

foreach side {seed strip} {
  if {$side eq "seed"} {
    lassign [spare_grid [$core xMin] $spare_seed_floor [$core xMax] [$core yMax] \
      [spare_um $spare_seed_pitch] [spare_um $spare_seed_pitch]] columns rows points
    set mix $spare_seed_mix
    set prefix s
  } else {
    lassign [spare_grid [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax] \
      [spare_um $spare_strip_pitch] [expr {[$strip yMax] - [$strip yMin]}]] columns rows points
    set mix $spare_strip_mix
    set prefix a
  }
  set side_rows [spare_rows $side]
  set index 0
  foreach point $points {
    lassign $point cx cy
    set cluster [format "%s%02d" $prefix $index]
    set cells [spare_cluster_cells $cluster $mix]
    set width [spare_width $cells]
    set place [spare_place $side_rows $obstacles $cx $cy $width]
    spare_build $cluster $side $cells $place
    lappend obstacles [lindex $place 3]
    incr index
  }
  puts "spares: $index clusters in the $side domain on a grid of $columns x $rows"
}

# Supplies first, since a dont_touch cell takes no new connection. Spare
# gates, ties and tie nets are then kept from repair. Spare flops stay
# free of dont_touch, which would stop the tree builder; no tree reaches
# them, since their clock pins are tied.
connect_supplies
foreach row $spare_table {
  set inst [$block findInst [lindex $row end]]
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_tie_nets {
  $net setDoNotTouch 1
}

# ---------------------------------------------------------------- table
set handle [open $::env(OUT_DIR)/spares.tsv w]
puts $handle "# spare cells of $design_name, written by flow/spares.tcl at placement"
puts $handle [join {cluster domain rail x_um y_um cell instance} "\t"]
foreach row $spare_table {
  lassign $row cluster side rail x y master name
  puts $handle [join [list $cluster $side $rail [format %.2f $x] [format %.2f $y] $master $name] "\t"]
}
close $handle
set clusters [lsort -unique [lmap row $spare_table {lindex $row 0}]]
puts "spares: [llength $spare_table] spare cells in [llength $clusters] clusters, table $::env(OUT_DIR)/spares.tsv"
