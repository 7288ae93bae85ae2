# Wrap link repeaters

source flow/top/geometry.tcl
set block [ord::get_db_block]

# Find the wrap links
# A wrap link joins two tiles on opposite sides of the spine, at one end of
# the die. Channel links join tiles of one row, and the broadcast and
# reduction wires end in the spine, so neither is taken.
set tiles [lmap cell [get_cells -filter "ref_name == qdec_tile"] {$block findInst [get_full_name $cell]}]
set wraps {}
foreach tile $tiles {
    foreach driver [$tile getITerms] {
        set net [$driver getNet]
        if {$net eq "NULL" || ![$driver isOutputSignal]} {
            continue
        }
        set terms [$net getITerms]
        if {[llength $terms] != 2 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set load [lindex [lsearch -all -inline -not $terms $driver] 0]
        if {$load eq "" || ![[[$load getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$driver getAvgXY] found x1 y1
        lassign [$load getAvgXY] found x2 y2
        set y1 [expr {$y1 / double($dbu)}]
        set y2 [expr {$y2 / double($dbu)}]
        if {($y1 - $spine_middle) * ($y2 - $spine_middle) >= 0} {
            continue
        }
        set length [expr {abs($x2 - $x1) / double($dbu) + abs($y2 - $y1)}]
        set side [expr {$x1 < $die_width * $dbu / 2 ? "west" : "east"}]
        lappend wraps [list $side $length $net $load]
    }
}
puts "links: [llength $wraps] wrap link nets"

# Mark out the free band at each end of the spine
# It lies between the end SRAM, with its halo, and the ends of the tile rows.
set row_west [expr {$die_width}]
set row_east 0.0
foreach tile $tiles {
    set box [$tile getBBox]
    set row_west [expr {min($row_west, [$box xMin] / double($dbu))}]
    set row_east [expr {max($row_east, [$box xMax] / double($dbu))}]
}
set band(west) [list 0.0 $row_west]
set band(east) [list $row_east $die_width]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "qdec_tile"} {
        continue
    }
    set box [$inst getBBox]
    set low [expr {[$box xMin] / double($dbu) - $halo_x}]
    set high [expr {[$box xMax] / double($dbu) + $halo_x}]
    if {$high <= $row_west} {
        lset band(west) 0 [expr {max([lindex $band(west) 0], $high)}]
    } elseif {$low >= $row_east} {
        lset band(east) 1 [expr {min([lindex $band(east) 1], $low)}]
    }
}

# List the free places in a band
# Places are spaced link_column_pitch apart along each spine row. They are
# taken row by row from the middle of the spine outward, and within a row
# nearest the tile rows first.
set repeater [$db findMaster $link_repeater]
set repeater_width [$repeater getWidth]
set pitch [expr {round($link_column_pitch * $dbu)}]
proc band_places {side} {
    global band block dbu pitch repeater_width spine_bottom spine_top spine_middle
    lassign $band($side) low high
    set low [expr {round($low * $dbu)}]
    set high [expr {round($high * $dbu)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            if {[$box xMax] > $low && [$box xMin] < $high} {
                lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set places {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {$y < $spine_bottom * $dbu || [$box yMax] > $spine_top * $dbu} {
            continue
        }
        set site [[$row getSite] getWidth]
        set start [expr {max($low, [$box xMin])}]
        set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
        set end [expr {min($high, [$box xMax]) - $repeater_width}]
        for {set x $start} {$x <= $end} {incr x $pitch} {
            set free 1
            foreach other $taken {
                lassign $other x1 y1 x2 y2
                if {$x < $x2 && $x + $repeater_width > $x1 && $y < $y2 && [$box yMax] > $y1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set edge [expr {$side eq "west" ? $high - $x - $repeater_width : $x - $low}]
                set column [expr {$edge / $pitch}]
                set height [expr {abs(($y + [$box yMax]) / 2.0 - $spine_middle * $dbu)}]
                lappend places [list $column $height $x $y [$row getOrient]]
            }
        }
    }
    lsort -real -index 1 [lsort -integer -index 0 $places]
}

# Place one repeater on each wrap link net
# The shortest nets, whose pins lie nearest the spine, take the middle rows.
# Every wrap net is then kept from the general repair, which would buffer it
# again on the placement's wire estimate.
set planned 0
foreach side {west east} {
    set nets [lsort -real -index 1 [lsearch -all -inline -index 0 $wraps $side]]
    set places [band_places $side]
    if {[llength $places] < [llength $nets]} {
        error "links: $side band holds [llength $places] repeaters, [llength $nets] needed"
    }
    foreach wrap $nets place [lrange $places 0 [expr {[llength $nets] - 1}]] {
        lassign $wrap side length net load
        lassign $place column height x y orient
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set name [format "wrap_%s_%d" $side $planned]
        set inst [insert_buffer -buffer_cell $link_repeater -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set output [[$inst findITerm Y] getNet]
        set_dont_touch [list [$inst getName] [$net getName] [$output getName]]
        incr planned
    }
    puts [format "links: %s end, %d repeaters in x %.2f to %.2f um" $side [llength $nets] {*}$band($side)]
}
puts "links: $planned repeaters of $link_repeater"
