# ECO procedures

# Gather each row's blocked intervals and its fill. Rows are kept as lists
# of {y x_low x_high orient height site_width}, and per row a sorted list
# of blocked intervals and a list of fill cells.
proc rows_load {} {
    global block row_info row_blocked row_fill
    array unset row_info
    array unset row_blocked
    array unset row_fill
    set index 0
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site [$row getSite]
        set high [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
        set row_info($index) [list $y $x $high [$row getOrient] [$site getHeight] [$row getSpacing]]
        set row_blocked($index) {}
        set row_fill($index) {}
        incr index
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set filler [[$inst getMaster] isFiller]
        foreach index [rows_under [$box yMin] [$box yMax]] {
            lassign $row_info($index) y low high
            if {[$box xMax] <= $low || [$box xMin] >= $high} {
                continue
            }
            if {$filler} {
                lappend row_fill($index) [list [$box xMin] [$box xMax] $inst]
            } else {
                lappend row_blocked($index) [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach index [array names row_blocked] {
        set row_blocked($index) [lsort -integer -index 0 $row_blocked($index)]
    }
}

# Rows whose band overlaps y_low to y_high
proc rows_under {y_low y_high} {
    global row_info row_by_y
    if {![info exists row_by_y]} {
        foreach index [array names row_info] {
            lappend row_by_y([lindex $row_info($index) 0]) $index
        }
    }
    set result {}
    foreach y [array names row_by_y] {
        set height [lindex $row_info([lindex $row_by_y($y) 0]) 4]
        if {$y < $y_high && $y + $height > $y_low} {
            lappend result {*}$row_by_y($y)
        }
    }
    return $result
}

# Find the free slot of a width nearest to x in one row, within the search
# width, as {cost x} or {}
proc row_slot {index width x} {
    global row_info row_blocked search_width block
    lassign $row_info($index) y low high orient height step
    set reach [expr {int($search_width * [$block getDbUnitsPerMicron])}]
    set intervals $row_blocked($index)
    set first [lsearch -sorted -integer -index 0 -bisect $intervals [expr {$x - $reach}]]
    set first [expr {max(0, $first - 1)}]
    set start $low
    if {$first > 0} {
        set start [lindex $intervals [expr {$first - 1}] 1]
    }
    set best {}
    foreach interval [concat [lrange $intervals $first end] [list [list $high $high]]] {
        lassign $interval blocked_low blocked_high
        set end [expr {min($blocked_low, $high)}]
        if {$end - $start >= $width} {
            set place [expr {max($start, min($end - $width, $x))}]
            set place [expr {$low + (($place - $low + $step - 1) / $step) * $step}]
            if {$place + $width <= $end} {
                set cost [expr {abs($place - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $place]
                }
            }
        }
        set start [expr {max($start, $blocked_high)}]
        if {$blocked_low > $x + $reach} {
            break
        }
    }
    return $best
}

# Place each cell in the nearest free slot to its location, taking out the
# fill cells that the slot covers. Returns the names of the fill removed.
proc legalize_cells {cells} {
    global row_info row_blocked row_fill search_rows
    set removed {}
    foreach inst $cells {
        set master [$inst getMaster]
        set width [$master getWidth]
        lassign [$inst getLocation] x y
        set best {}
        foreach index [array names row_info] {
            lassign $row_info($index) row_y low high orient height
            if {abs($row_y - $y) > $search_rows * $height || $high - $low < $width} {
                continue
            }
            set slot [row_slot $index $width $x]
            if {$slot eq ""} {
                continue
            }
            set cost [expr {[lindex $slot 0] + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index [lindex $slot 1]]
            }
        }
        if {$best eq ""} {
            error "no free slot for [$inst getName] near $x $y"
        }
        lassign $best cost index place
        lassign $row_info($index) row_y low high orient
        set kept {}
        foreach fill $row_fill($index) {
            lassign $fill fill_low fill_high fill_inst
            if {$fill_high > $place && $fill_low < $place + $width} {
                lappend removed [$fill_inst getName]
                odb::dbInst_destroy $fill_inst
            } else {
                lappend kept $fill
            }
        }
        set row_fill($index) $kept
        lappend row_blocked($index) [list $place [expr {$place + $width}]]
        set row_blocked($index) [lsort -integer -index 0 $row_blocked($index)]
        $inst setOrient $orient
        $inst setLocation $place $row_y
        $inst setPlacementStatus PLACED
    }
    return $removed
}

# Read the names of the start cells
proc start_names {} {
    global start_cells
    set names {}
    set file [open $start_cells]
    while {[gets $file line] >= 0} {
        dict set names [lindex $line 0] 1
    }
    close $file
    return $names
}

# Lock the placed start cells, and give back the statuses they had
proc lock_start {starts} {
    global block
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $starts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            dict set statuses [$inst getName] PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    return $statuses
}

proc unlock_start {statuses} {
    global block
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

# Legalize with every start cell locked, so that only new cells move
proc place_new_cells {starts} {
    set statuses [lock_start $starts]
    detailed_placement
    unlock_start $statuses
}

# List the nets that are new or whose pins differ from the start
proc changed_nets {} {
    global block start_nets
    set pins {}
    set file [open $start_nets]
    while {[gets $file line] >= 0} {
        dict set pins [lindex $line 0] [lindex $line 1]
    }
    close $file
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        set now [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
        if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
            lappend changed $net
        }
    }
    return $changed
}

# Keep the start design as it is: its cells, and its nets whose pins did not
# change
proc hold_start_design {starts} {
    global block
    set changed {}
    foreach net [changed_nets] {
        dict set changed [$net getName] 1
    }
    set held_cells 0
    foreach inst [$block getInsts] {
        if {[dict exists $starts [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held_cells
        }
    }
    set held_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $changed [$net getName]]} {
            $net setDoNotTouch 1
            incr held_nets
        }
    }
    puts "eco: $held_cells start cells and $held_nets start nets held, [dict size $changed] nets changed"
}

# Take the wires off the changed nets, so that the router routes them anew
proc clear_changed_wires {} {
    set cleared {}
    foreach net [changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend cleared [$net getName]
        }
    }
    return $cleared
}
