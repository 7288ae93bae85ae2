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

write_db $build/clock_eco.odb
