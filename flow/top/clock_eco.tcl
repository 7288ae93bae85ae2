# Top clock ECO on the routed layout

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/route.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/qdec_top.flow.sdc

# Time the routed clock on extracted wires in both scenes
source flow/common/reroute.tcl
extract_timing
source flow/top/clock_report.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# Move the spine port registers onto leaves near their common arrival
# once more, trying each pass on new routes and extracted wires
set port_pins {}
foreach tile [get_cells -filter "ref_name == qdec_tile"] {
    foreach pin [spine_clock_pins [get_full_name $tile]] {
        dict set port_pins [get_full_name $pin] 1
    }
}
set port_pins [dict keys $port_pins]
proc port_leaf_refresh {nets} {
    reroute $nets
}
source flow/common/port_leaves.tcl

# Narrow the spine registers that meet each tile
# The port register skew is the widest gap between a tile's port registers
# and the spine registers that drive or take its ports. Where it is wider
# than 15 ps, the leaf of the latest or the earliest of those spine
# registers, the tile's delay buffer or the leaf ahead of it takes its other
# flavour, of the same footprint, so no wire changes. The swap that narrows
# the gap most stays, and the search ends when none narrows it. The port
# registers' spread inside the tile comes from the tile's own layout.
proc port_insertion_at {kind slew} {
    set table [string map {"\n" " "} [exec cat $::env(TILE_PORT_CLOCK)]]
    set points {}
    dict for {key value} $table {
        if {[regexp "^insertion_${kind}_(\[0-9\]+)\$" $key -> at]} {
            lappend points [list $at $value]
        }
    }
    set points [lsort -real -index 0 $points]
    lassign [lindex $points 0] low_slew low_value
    foreach point $points {
        lassign $point high_slew high_value
        if {$high_slew >= $slew} {
            break
        }
        lassign $point low_slew low_value
    }
    if {$high_slew == $low_slew} {
        return $high_value
    }
    set share [expr {min(1.0, max(0.0, ($slew - $low_slew) / double($high_slew - $low_slew)))}]
    expr {$low_value + $share * ($high_value - $low_value)}
}

proc port_skew {tile spine_pins} {
    set pin [get_pins $tile/core_clk]
    set slew [get_property $pin slew_max_rise]
    set arrival [clock_arrival $pin slow]
    set tile_min [expr {$arrival + [port_insertion_at min $slew]}]
    set tile_max [expr {$arrival + [port_insertion_at max $slew]}]
    set times [lmap spine_pin $spine_pins {clock_arrival $spine_pin slow}]
    set spine_min [tcl::mathfunc::min {*}$times]
    set spine_max [tcl::mathfunc::max {*}$times]
    list [expr {max($tile_max - $spine_min, $spine_max - $tile_min)}] \
        [lindex $spine_pins [lsearch -exact -real $times $spine_max]] \
        [lindex $spine_pins [lsearch -exact -real $times $spine_min]]
}

# Size each tile's clock delay buffer on the extracted layout, or take it
# out. The global-route estimate that placed the buffers misses the
# extracted tree by up to 20 ps, and where even the fastest buffer leaves
# the tile late, the pin is better driven by the leaf itself. Each choice
# is tried on a route of its own and kept only if it brings the tile's
# port registers closer to the spine registers they talk to.
proc delay_buffer {tile} {
    global block
    set inst [[[[$block findITerm $tile/core_clk] getNet] getFirstOutput] getInst]
    if {[string match ${tile}_clock_delay* [$inst getName]]} {
        return $inst
    }
    return ""
}

# Port register skew with the tile's pin a given time earlier
proc bypass_skew {tile spine_pins earlier} {
    set pin [get_pins $tile/core_clk]
    set slew [get_property $pin slew_max_rise]
    set arrival [expr {[clock_arrival $pin slow] - $earlier}]
    set tile_min [expr {$arrival + [port_insertion_at min $slew]}]
    set tile_max [expr {$arrival + [port_insertion_at max $slew]}]
    set times [lmap spine_pin $spine_pins {clock_arrival $spine_pin slow}]
    expr {max($tile_max - [tcl::mathfunc::min {*}$times], [tcl::mathfunc::max {*}$times] - $tile_min)}
}

foreach tile [get_cells -filter "ref_name == qdec_tile"] {
    set name [get_full_name $tile]
    set spine_pins [spine_clock_pins $name]
    set inst [delay_buffer $name]
    if {$inst eq ""} {
        puts [format "clock eco: %s has no delay buffer, port register skew %.1f ps" $name [lindex [port_skew $name $spine_pins] 0]]
        continue
    }
    set error [lindex [port_skew $name $spine_pins] 0]
    set times [lmap spine_pin $spine_pins {clock_arrival $spine_pin slow}]
    puts [format "clock eco: %s spine registers from %.1f to %.1f ps" $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set start [[$inst getMaster] getName]
    puts [format "clock eco: %s with %s, port register skew %.1f ps" $name $start $error]

    # Predict each size and flavour on the present wires, and the bypass
    # from the buffer's own delay
    set choices {}
    foreach cell $clock_delay_cells {
        foreach flavour $clock_delay_flavours {
            set master [regsub {_[A-Z]+$} $cell ""]$flavour
            $inst swapMaster [[ord::get_db] findMaster $master]
            lappend choices [list [lindex [port_skew $name $spine_pins] 0] $master]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $start]
    set buffer_delay [expr {[clock_arrival [get_pins [$inst getName]/Y] slow] - [clock_arrival [get_pins [$inst getName]/A] slow]}]
    lappend choices [list [bypass_skew $name $spine_pins $buffer_delay] bypass]
    set choice [lindex [lsort -real -index 0 $choices] 0]
    lassign $choice predicted master
    if {$master eq $start || $predicted > $error - 1.0} {
        puts [format "clock eco: %s keeps %s, port register skew %.1f ps" $name $start $error]
        continue
    }

    # Try it on new routes, and keep it if the extracted layout agrees
    start_trial
    if {$master eq "bypass"} {
        estimate_parasitics -placement
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach term [$output getITerms] {
            if {[$term getInst] ne $inst} {
                $term disconnect
                $term connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        reroute [list $input]
    } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
        reroute [cell_nets $inst]
    }
    set new_error [lindex [port_skew $name $spine_pins] 0]
    if {$new_error < $error - 0.5} {
        keep_trial
        puts [format "clock eco: %s takes %s, port register skew %.1f ps (%.1f predicted)" $name $master $new_error $predicted]
    } else {
        undo_trial
        puts [format "clock eco: %s keeps %s, port register skew %.1f ps; %s gave %.1f" $name $start $error $master $new_error]
    }
}

# Try the other flavour of a clock buffer, and give the gap it leaves
proc try_flavour {inst tile spine_pins} {
    set master [[$inst getMaster] getName]
    set other [expr {[string match *_SL $master] ? [regsub {_SL$} $master _L] : [regsub {_L$} $master _SL]}]
    $inst swapMaster [[ord::get_db] findMaster $other]
    set gap [lindex [port_skew $tile $spine_pins] 0]
    $inst swapMaster [[ord::get_db] findMaster $master]
    return $gap
}

# Aim 2 ps inside the 15 ps target, because this estimate reads the tile
# from its insertion table and came out up to 1.2 ps below flat timing
set port_skew_aim 13.0
foreach tile [get_cells -filter "ref_name == qdec_tile"] {
    set name [get_full_name $tile]
    set spine_pins [spine_clock_pins $name]
    lassign [port_skew $name $spine_pins] skew latest earliest
    puts [format "clock eco: %s port register skew %.1f ps" $name $skew]
    while {$skew > $port_skew_aim} {
        # Try the leaves of the latest and earliest spine registers, the
        # tile's delay buffer and the leaf ahead of it
        set delay [[[[$block findITerm $name/core_clk] getNet] getFirstOutput] getInst]
        set candidates [list $delay [[[[$delay findITerm A] getNet] getFirstOutput] getInst]]
        foreach pin [list $latest $earliest] {
            lappend candidates [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
        }
        set best ""
        set best_skew $skew
        foreach inst [lsort -unique $candidates] {
            set gap [try_flavour $inst $name $spine_pins]
            if {$gap < $best_skew - 0.1} {
                set best $inst
                set best_skew $gap
            }
        }
        if {$best eq ""} {
            break
        }
        set master [[$best getMaster] getName]
        set other [expr {[string match *_SL $master] ? [regsub {_SL$} $master _L] : [regsub {_L$} $master _SL]}]
        $best swapMaster [[ord::get_db] findMaster $other]
        lassign [port_skew $name $spine_pins] skew latest earliest
        puts [format "clock eco: %s takes %s, %s port register skew %.1f ps" [$best getName] $other $name $skew]
    }
}

# Give the slowest clock leaves their SLVT flavour
# Sign-off holds the clock slew at register pins to 60 ps at the typical
# corner. On this layout a pin at 82.3 ps here read 61.8 ps there, so the
# limit here is 75 ps. A leaf buffer whose registers see more takes the
# faster flavour of the same footprint, so no wire changes.
set leaf_slew_limit 75
proc leaf_of {pin} {
    global block
    return [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
}
proc leaves_over {limit} {
    set leaves [dict create]
    foreach pin [get_pins -of_objects [all_registers -cells] -filter "name == CLK"] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            set leaf [leaf_of $pin]
            if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $slew} {
                dict set leaves $leaf $slew
            }
        }
    }
    return $leaves
}
dict for {leaf slew} [leaves_over $leaf_slew_limit] {
    set master [[$leaf getMaster] getName]
    if {[string match *_ASAP7_75t_L $master]} {
        $leaf swapMaster [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
        puts [format "clock eco: %s takes %s_SL, %.1f ps at its registers" [$leaf getName] [regsub {_L$} $master ""] $slew]
    }
}

# Give a leaf that is still too slow a larger buffer
# A leaf that also clocks an SRAM tens of microns away can stay over the
# limit in its faster flavour. It takes the next larger buffer that brings
# its registers under the limit, legalized and routed again.
set leaf_sizes {BUFx4 BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
dict for {leaf slew} [leaves_over $leaf_slew_limit] {
    set master [[$leaf getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
        puts [format "clock eco: %s (%s) stays at %.1f ps, no larger buffer" [$leaf getName] $master $slew]
        continue
    }
    set taken ""
    foreach larger [lrange $leaf_sizes [expr {[lsearch $leaf_sizes $size] + 1}] end] {
        start_trial
        $leaf swapMaster [[ord::get_db] findMaster ${larger}_ASAP7_75t_$flavour]
        reroute [cell_nets $leaf]
        set worst [dict get [leaves_over 0] $leaf]
        if {$worst <= $leaf_slew_limit} {
            keep_trial
            set taken $larger
            puts [format "clock eco: %s takes %s_%s, %.1f ps at its registers (%.1f before)" [$leaf getName] $larger $flavour $worst $slew]
            break
        }
        undo_trial
        extract_timing
        puts [format "clock eco: %s with %s_%s gives %.1f ps, and is undone" [$leaf getName] $larger $flavour $worst]
    }
    if {$taken eq ""} {
        puts [format "clock eco: %s stays %s at %.1f ps" [$leaf getName] $master $slew]
    }
}

# Repair the hold and setup that the moved registers and buffers changed
routed_timing_repair $platform/rcx_patterns.rules $setup_margin $hold_margin
extract_timing

source flow/common/check_clocks.tcl
write_db $build/clock_eco.odb
