# ECO placement, clock, scan enable and scan chains

source eco/settings.tcl
source tools/pnr_top_hooks.tcl
source tools/pnr_eco_hooks.tcl
read_db $eco/netlist.odb
source eco/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set starts [start_names]

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $starts [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "eco place: [llength $new_cells] new cells"

# Give a pin the middle of its shapes, or of its cell
proc pin_point {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Gather each new cell's fixed and moving neighbours. An input is drawn to
# its net's driver, an output to the net's loads. Clock and scan pins wait
# for their own nets.
set fixed {}
set moving {}
foreach inst $new_cells {
    set name [$inst getName]
    dict set fixed $name {}
    dict set moving $name {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set output [$term isOutputSignal]
        foreach other [$net getITerms] {
            if {$other eq $term || [$other isOutputSignal] == $output} {
                continue
            }
            set other_name [[$other getInst] getName]
            if {[dict exists $starts $other_name]} {
                dict lappend fixed $name [pin_point $other]
            } else {
                dict lappend moving $name $other_name
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            dict lappend fixed $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

# Draw a new bit of an existing register bus as hard to its bus as to its
# logic. A new bit's few pins would otherwise set it far from the bits whose
# enables and clock leaf it shares.
set buses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $starts $name] && [string match SDFH* [[$inst getMaster] getName]] &&
        [regexp {^(.*)\\\[\d+\\\]$} [lindex [split $name \$] 0] -> bus]} {
        dict lappend buses $bus [$inst getLocation]
    }
}
foreach inst $new_cells {
    set name [$inst getName]
    if {![regexp {^(.*)\\\[\d+\\\]$} [lindex [split $name \$] 0] -> bus] || ![dict exists $buses $bus]} {
        continue
    }
    set x 0.0
    set y 0.0
    set bits [dict get $buses $bus]
    foreach point $bits {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set centre [list [expr {$x / [llength $bits]}] [expr {$y / [llength $bits]}]]
    set weight [expr {max(1, [llength [dict get $fixed $name]] + [llength [dict get $moving $name]])}]
    for {set copy 0} {$copy < $weight} {incr copy} {
        dict lappend fixed $name $centre
    }
    puts "eco place: $name is drawn to its bus $bus"
}

# Find each cell's target as the mean of its neighbours, again and again,
# starting from the mean of its fixed ones
lassign [[$block getCoreArea] ll] core_x core_y
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set target {}
foreach inst $new_cells {
    set points [dict get $fixed [$inst getName]]
    if {[llength $points] == 0} {
        dict set target [$inst getName] $middle
        continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set target [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < $place_iterations} {incr round} {
    set next {}
    foreach inst $new_cells {
        set name [$inst getName]
        set points [dict get $fixed $name]
        foreach other [dict get $moving $name] {
            lappend points [dict get $target $other]
        }
        if {[llength $points] == 0} {
            dict set next $name [dict get $target $name]
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set target $next
}

# Put each cell in the nearest free slot, flops first, so that the flops
# sit closest to their aims
foreach inst $new_cells {
    lassign [dict get $target [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {int($x) - $width / 2}] [expr {int($y)}]
}
set ordered [lsort -command {apply {{a b} {
    expr {[string match SDFH* [[$b getMaster] getName]] - [string match SDFH* [[$a getMaster] getName]]}
}}} $new_cells]
rows_load
set fill_removed [legalize_cells $ordered]
puts "eco place: [llength $fill_removed] fill cells removed for room"

# Find the leaves of a clock tree that no clock gate divides, or the
# leaves of the scan enable tree, with the middle of their sinks
proc tree_leaves {port sink_pin} {
    global block
    set leaves {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        set x 0.0
        set y 0.0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq $sink_pin} {
                incr sinks
                lassign [$inst getLocation] sink_x sink_y
                set x [expr {$x + $sink_x}]
                set y [expr {$y + $sink_y}]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        if {$sinks > 0} {
            lappend leaves [list $net $sinks [expr {$x / $sinks}] [expr {$y / $sinks}] 0]
        }
    }
    return $leaves
}

# Join a pin to the nearest leaf that has room, counting the sinks that
# each leaf has and those that it gained
proc join_leaf {leaves_name term limit {added_limit Inf}} {
    upvar $leaves_name leaves
    lassign [[$term getInst] getLocation] x y
    set best -1
    set best_distance Inf
    set index 0
    foreach leaf $leaves {
        lassign $leaf net sinks leaf_x leaf_y added
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$sinks < $limit && $added < $added_limit && $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        error "no leaf with room for [[$term getInst] getName]"
    }
    set net [lindex $leaves $best 0]
    $term connect $net
    lset leaves $best 1 [expr {[lindex $leaves $best 1] + 1}]
    lset leaves $best 4 [expr {[lindex $leaves $best 4] + 1}]
    return [list $net $best_distance]
}

# Clock the new flops from the nearest core_clk leaf. The new netlist
# clocks them from core_clk itself, behind no clock gate.
set flops {}
foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set clock_leaves [tree_leaves core_clk CLK]
set scan_leaves [tree_leaves scan_en SE]
puts "eco place: [llength $clock_leaves] core_clk leaves, [llength $scan_leaves] scan_en leaves"

# Find the spine registers that talk to a tile's bc_* or rd_* pins through
# logic alone, as the port register skew counts them
proc port_registers {} {
    global block
    set found {}
    set pending {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "qdec_tile"} {
            continue
        }
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            set net [$term getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[string match bc_* $pin]} {
                lappend pending [list $net 0]
            } elseif {[string match rd_* $pin]} {
                lappend pending [list $net 1]
            }
        }
    }
    set seen {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net forward
        set pending [lrange $pending 1 end]
        if {[dict exists $seen "[$net getName] $forward"]} {
            continue
        }
        dict set seen "[$net getName] $forward" 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] == $forward} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[string match *DF* [$master getName]]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net ne "NULL" && [$other isOutputSignal] == $forward && [$other_net getSigType] eq "SIGNAL"} {
                    lappend pending [list $other_net $forward]
                }
            }
        }
    }
    return $found
}

# Keep the new flops off the leaves of the spine's port registers and off
# nets that reach a tile's clock pin, whose arrivals the port register skew
# holds within 20 ps. Three new sinks on a leaf beside the port registers
# of u_tile7 moved them 6 ps at SS.
set port_flops [port_registers]
set kept {}
foreach leaf $clock_leaves {
    set net [lindex $leaf 0]
    set port_leaf 0
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[dict exists $port_flops [$inst getName]] || [[$inst getMaster] isBlock]} {
            set port_leaf 1
        }
    }
    if {!$port_leaf} {
        lappend kept $leaf
    }
}
puts "eco place: [dict size $port_flops] spine port registers, [expr {[llength $clock_leaves] - [llength $kept]}] of [llength $clock_leaves] core_clk leaves held for them"
set clock_leaves $kept
foreach flop $flops {
    lassign [join_leaf clock_leaves [$flop findITerm CLK] $clock_leaf_sinks $clock_leaf_added] net distance
    puts [format "eco place: %s clocked by %s, %.1f um away" [$flop getName] [$net getName] [expr {$distance / $dbu}]]
    lassign [join_leaf scan_leaves [$flop findITerm SE] $scan_enable_fanout] net distance
}

# Walk a chain back from its scan_out port: the flops from scan_in on, and
# the inverters on the way
proc chain_walk {chain} {
    global block
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set inverters 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_in\[$chain\]"} {
                return [list [lreverse $flops] $inverters]
            }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            error "scan chain $chain: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            incr inverters [string match INV* $master]
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan chain $chain: [$inst getName] ($master) on the chain"
        }
    }
}

proc chain_state {chain} {
    lassign [chain_walk $chain] flops inverters
    set inverts [expr {([llength $flops] + $inverters) % 2 ? "yes" : "no"}]
    list [llength $flops] $inverts
}

set report [open $eco/chains.rpt w]
puts $report [format "%-6s %12s %12s %12s %12s" Chain "Flops before" "Inverts" "Flops after" "Inverts"]
set before {}
foreach chain $scan_chains {
    dict set before $chain [chain_state $chain]
}

# Take each new flop to the chain of its nearest chain flop
set chain_of {}
set members {}
foreach chain $scan_chains {
    foreach flop [lindex [chain_walk $chain] 0] {
        lappend members [list $flop $chain {*}[$flop getLocation]]
    }
}
proc nearest_member {flop chains} {
    global members
    lassign [$flop getLocation] x y
    set best ""
    set best_distance Inf
    foreach member $members {
        lassign $member other chain other_x other_y
        if {$chain ni $chains} {
            continue
        }
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    list $best $best_distance
}
foreach flop $flops {
    dict set chain_of [$flop getName] [lindex [nearest_member $flop $scan_chains] 0 1]
}

# Even out the count of each chain, so that each keeps its polarity. A
# chain with an odd count gives the flop nearest to another such chain
# to that chain.
while 1 {
    set odd {}
    foreach chain $scan_chains {
        set count [llength [lsearch -all [dict values $chain_of] $chain]]
        if {$count % 2} {
            lappend odd $chain
        }
    }
    if {[llength $odd] == 0} {
        break
    }
    set from [lindex $odd 0]
    set best ""
    set best_distance Inf
    foreach flop $flops {
        if {[dict get $chain_of [$flop getName]] ne $from} {
            continue
        }
        lassign [nearest_member $flop [lrange $odd 1 end]] member distance
        if {$distance < $best_distance} {
            set best [list $flop [lindex $member 1]]
            set best_distance $distance
        }
    }
    lassign $best flop to
    dict set chain_of [$flop getName] $to
    puts "eco place: [$flop getName] moves from chain $from to chain $to"
}

# Link each chain's new flops in pairs, each pair ahead of the chain flop
# nearest to it. A pair inverts twice, so the link keeps its polarity.
foreach chain $scan_chains {
    set own [lmap flop $flops {expr {[dict get $chain_of [$flop getName]] eq $chain ? $flop : [continue]}}]
    set ordered {}
    if {[llength $own] > 0} {
        set current [lindex [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
        }}} $own] 0]
        while {[llength $own] > 0} {
            lappend ordered $current
            set own [lsearch -all -inline -not -exact $own $current]
            lassign [$current getLocation] x y
            set best ""
            set best_distance Inf
            foreach flop $own {
                lassign [$flop getLocation] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$distance < $best_distance} {
                    set best $flop
                    set best_distance $distance
                }
            }
            set current $best
        }
    }
    foreach {first second} $ordered {
        lassign [$first getLocation] x1 y1
        lassign [$second getLocation] x2 y2
        set probe [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        set best ""
        set best_distance Inf
        foreach member $members {
            lassign $member other other_chain other_x other_y
            if {$other_chain ne $chain} {
                continue
            }
            set distance [expr {abs($other_x - [lindex $probe 0]) + abs($other_y - [lindex $probe 1])}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        set feed [$best findITerm SI]
        set link [$feed getNet]
        $feed disconnect
        [$first findITerm SI] connect $link
        foreach flop [list $first $second] {
            if {[[$flop findITerm QN] getNet] eq "NULL"} {
                [$flop findITerm QN] connect [odb::dbNet_create $block "scan_link_[$flop getName]"]
            }
        }
        [$second findITerm SI] connect [[$first findITerm QN] getNet]
        $feed connect [[$second findITerm QN] getNet]
        puts "eco place: chain $chain takes [$first getName] and [$second getName] ahead of [$best getName]"
    }
}

foreach chain $scan_chains {
    lassign [dict get $before $chain] length inverts
    lassign [chain_state $chain] new_length new_inverts
    puts $report [format "%-6s %12d %12s %12d %12s" $chain $length $inverts $new_length $new_inverts]
}
close $report
puts [exec cat $eco/chains.rpt]

# Legalize the new cells with every start cell locked
place_new_cells $starts
check_placement
set file [open $eco/fill_removed.txt w]
foreach name $fill_removed {
    puts $file $name
}
close $file

write_db $eco/place.odb
