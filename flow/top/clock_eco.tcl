# Top clock ECO on the routed layout

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/route.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/qdec_top.flow.sdc

# Time the routed clock on extracted wires in both scenes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/clock_eco.spef
read_spef $build/clock_eco.spef
source flow/top/clock_report.tcl
set block [ord::get_db_block]

# Give each tile's clock delay buffer the flavour that brings the tile's
# port registers closest to the spine registers they talk to. The flavours
# share one footprint and pin shapes, so no wire changes. The global-route
# estimate that placed the buffers misses the extracted tree by up to 20 ps.
foreach tile [get_cells -filter "ref_name == qdec_tile"] {
    set name [get_full_name $tile]
    set pin [get_pins $name/core_clk]
    set spine_mean [mean_arrival [spine_clock_pins $name] slow]
    set inst [[[[$block findITerm $name/core_clk] getNet] getFirstOutput] getInst]
    if {![string match ${name}_clock_delay* [$inst getName]]} {
        puts [format "clock eco: %s has no delay buffer, %.1f ps from its aim" $name \
            [tile_clock_error $name $spine_mean]]
        continue
    }
    set best ""
    set best_error 1e30
    set base [regsub {_[A-Z]+$} [[$inst getMaster] getName] ""]
    foreach flavour $clock_delay_flavours {
        set master $base$flavour
        $inst swapMaster [[ord::get_db] findMaster $master]
        set error [tile_clock_error $name $spine_mean]
        puts [format "clock eco: %s with %s, %.1f ps from its aim" $name $master $error]
        if {abs($error) < abs($best_error)} {
            set best $master
            set best_error $error
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "clock eco: %s keeps %s on %s, %.1f ps from its aim" $name $best [$inst getName] $best_error]
}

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

# Try the other flavour of a clock buffer, and give the gap it leaves
proc try_flavour {inst tile spine_pins} {
    set master [[$inst getMaster] getName]
    set other [expr {[string match *_SL $master] ? [regsub {_SL$} $master _L] : [regsub {_L$} $master _SL]}]
    $inst swapMaster [[ord::get_db] findMaster $other]
    set gap [lindex [port_skew $tile $spine_pins] 0]
    $inst swapMaster [[ord::get_db] findMaster $master]
    return $gap
}

set port_skew_aim 15.0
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
# corner, which is about 85 ps at the slow one. A leaf buffer whose
# registers see more than 80 ps here takes the faster flavour of the same
# footprint, so no wire changes.
set leaf_slew_limit 80
foreach pin [get_pins -of_objects [all_registers -cells] -filter "name == CLK"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $leaf_slew_limit} {
        continue
    }
    set leaf [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
    set master [[$leaf getMaster] getName]
    if {[string match *_ASAP7_75t_L $master]} {
        $leaf swapMaster [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
        puts [format "clock eco: %s takes %s_SL, %.1f ps at %s" [$leaf getName] [regsub {_L$} $master ""] $slew [get_full_name $pin]]
    }
}

source flow/common/check_clocks.tcl
write_db $build/clock_eco.odb
