# Spare cell groups

# The level's settings give the cells of one group (spare_cells), the tie
# cell and its fanout, the grid of groups and the units whose cells span it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Find the units' cells and the box that they span
set unit_cells {}
set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {unit pattern} $spare_units {
    if {[string match $pattern $name]} {
      lassign [$inst getLocation] x y
      dict lappend unit_cells $unit [list $x $y]
      set left [expr {min($left, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set right [expr {max($right, $x)}]
      set top [expr {max($top, $y)}]
      break
    }
  }
}
if {[dict size $unit_cells] == 0} {
  error "spares: no cell of the units [join $spare_units { }]"
}
puts [format "spares: units span (%.2f %.2f) to (%.2f %.2f) um" \
  [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]

# Index the rows by height
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set row_heights [lsort -integer [dict keys $rows]]
set row_height [[lindex [dict get $rows [lindex $row_heights 0]] 0 3] getHeight]
set site_width [[lindex [dict get $rows [lindex $row_heights 0]] 0 3] getWidth]

# Record what placement must not move: fixed cells, macros with their
# halos and blockages, as x intervals on each row
set taken {}
proc take {x_low y_low x_high y_high} {
  global taken row_heights row_height
  foreach y $row_heights {
    if {$y < $y_high && $y + $row_height > $y_low} {
      dict lappend taken $y [list $x_low $x_high]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Return the row that holds a whole span at height y, or an empty list
proc row_for {y x_low x_high} {
  global rows taken
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach row [dict get $rows $y] {
    lassign $row row_low row_high
    if {$x_low >= $row_low && $x_high <= $row_high} {
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          lassign $span low high
          if {$x_low < $high && $x_high > $low} {
            return {}
          }
        }
      }
      return $row
    }
  }
  return {}
}

# Pack one group's cells into lines of at most spare_line_width
set masters {}
foreach {cell count} $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters [list $cell $index $master]
  }
}
set inputs 0
foreach entry $masters {
  foreach term [[lindex $entry 2] getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_master [$db findMaster $spare_tie]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend masters [list tie $index $tie_master]
}
set line_limit [expr {round($spare_line_width * $dbu)}]
set lines {}
set line {}
set line_width 0
foreach entry [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $masters] {
  set width [[lindex $entry 2] getWidth]
  if {$line_width > 0 && $line_width + $width > $line_limit} {
    lappend lines [list $line_width $line]
    set line {}
    set line_width 0
  }
  lappend line $entry
  incr line_width $width
}
lappend lines [list $line_width $line]
set group_width 0
foreach line $lines {
  set group_width [expr {max($group_width, [lindex $line 0])}]
}
puts [format "spares: %d cells and %d tie cells a group, in %d lines of up to %.3f um" \
  [expr {[llength $masters] - $tie_count}] $tie_count [llength $lines] [expr {double($group_width) / $dbu}]]

# Find the free place nearest to a point for a group's lines, stacked in
# neighbouring rows from the row at or below the point
proc group_place {x y} {
  global row_heights row_height site_width lines group_width spare_search
  set x_start [expr {$x - $group_width / 2}]
  set origin [lindex [lsort -integer -index 0 [lmap height $row_heights {
    list [expr {abs($height - $y)}] $height }]] 0 1]
  set origin_index [lsearch -exact $row_heights $origin]
  set best {}
  set best_distance 1e30
  set reach [expr {round($spare_search * 1000 / $site_width)}]
  for {set step 0} {$step <= $reach} {incr step 2} {
    foreach sign {1 -1} {
      set x_low [expr {$x_start + $sign * $step * $site_width}]
      set x_low [expr {($x_low / $site_width) * $site_width}]
      for {set offset -8} {$offset <= 8} {incr offset} {
        set first [expr {$origin_index + $offset}]
        if {$first < 0 || $first + [llength $lines] > [llength $row_heights]} {
          continue
        }
        set distance [expr {abs($x_low - $x_start) + abs([lindex $row_heights $first] - $y)}]
        if {$distance >= $best_distance} {
          continue
        }
        set placed {}
        set index $first
        foreach line $lines {
          set height [lindex $row_heights $index]
          set row [row_for $height $x_low [expr {$x_low + [lindex $line 0]}]]
          if {$row eq {}} {
            break
          }
          lappend placed [list $height $row]
          incr index
        }
        if {[llength $placed] == [llength $lines]} {
          set best [list $x_low $placed]
          set best_distance $distance
        }
      }
    }
    if {$best ne {} && $step * $site_width > $best_distance} {
      break
    }
  }
  return $best
}

# Nearest unit to a point, by its cells within one grid pitch
proc unit_near {x y reach} {
  global unit_cells
  set best ""
  set best_count 0
  dict for {unit cells} $unit_cells {
    set count 0
    foreach cell $cells {
      lassign $cell cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $unit
      set best_count $count
    }
  }
  return $best
}

# Make each group at the free place nearest to its grid point. Inputs are
# tied low, outputs stay open, and the gates and tie cells are kept from
# repair. The flops stay free, since the clock tree builder stops on a
# kept flop, and they are on no clock net.
set report [open $build/spares.rpt w]
puts $report [format "%-6s %10s %10s %-12s %s" Group "x (um)" "y (um)" Unit Cells]
set pitch_x [expr {($right - $left) / double($spare_columns)}]
set pitch_y [expr {($top - $bottom) / double($spare_rows)}]
set reach [expr {$pitch_x + $pitch_y}]
set group 0
for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round($left + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($bottom + ($row_index + 0.5) * $pitch_y)}]
    set place [group_place $x $y]
    if {$place eq {}} {
      error [format "spares: no room for a group near (%.2f %.2f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $place x_low placed
    set prefix [format "spare_g%02d" $group]

    # Tie nets
    set ties {}
    for {set index 0} {$index < $tie_count} {incr index} {
      set net [odb::dbNet_create $block ${prefix}_tie_net_$index]
      $net setSigType SIGNAL
      lappend ties $net
    }

    # Cells, line by line
    set tie_index 0
    set tie_load 0
    foreach line $lines entry $placed {
      lassign $entry height row
      lassign $row row_low row_high orient
      set cell_x $x_low
      foreach cell [lindex $line 1] {
        lassign $cell name index master
        if {$name eq "tie"} {
          set inst [odb::dbInst_create $block $master ${prefix}_tie_$index]
          [lindex [$inst getITerms] [lsearch -exact [lmap term [$inst getITerms] {
            [$term getMTerm] getIoType }] OUTPUT]] connect [lindex $ties $index]
          $inst setDoNotTouch 1
        } else {
          set base [regsub {_ASAP7_75t_[A-Z]+$} $name ""]
          set inst [odb::dbInst_create $block $master ${prefix}_${base}_$index]
          foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
              $term connect [lindex $ties $tie_index]
              incr tie_load
              if {$tie_load == $spare_tie_fanout} {
                incr tie_index
                set tie_load 0
              }
            }
          }
          if {![string match SDFH* $name]} {
            $inst setDoNotTouch 1
          }
        }
        $inst setOrient $orient
        $inst setLocation $cell_x $height
        $inst setPlacementStatus LOCKED
        incr cell_x [$master getWidth]
      }
      take $x_low $height $cell_x [expr {$height + $row_height}]
    }
    foreach net $ties {
      $net setDoNotTouch 1
    }
    set unit [unit_near $x $y $reach]
    puts $report [format "%-6s %10.3f %10.3f %-12s %d" $prefix \
      [expr {double($x_low) / $dbu}] [expr {double([lindex $placed 0 0]) / $dbu}] $unit [expr {[llength $masters] - $tie_count}]]
    incr group
  }
}
close $report
puts [format "spares: %d groups, pitch %.2f x %.2f um" $group [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
puts [exec cat $build/spares.rpt]
