# Top routing

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/cts.odb
skip_noise_cures
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/qdec_top.flow.sdc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cut capacity by layer
# M2 and M3 carry the spine's own wiring and pin access, and M3 also takes
# the flips SRAM's pins beyond the spine. M4 to M7 carry the links across
# the channels and over the end columns, which must run straight.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# Repair on the global routes, and route again what the repair touched
estimate_parasitics -global_routing
global_route -start_incremental

# Delay each tile's clock pin so that its port registers meet the spine
# registers they talk to. The tree builder balances a tile by the latest
# register of its timing view, but the port registers sit near the tile's
# clock pin and come some 20 ps earlier. Their insertion comes from the
# tile's own layout. One buffer goes in at the leaf that drives the pin,
# of the size whose delay comes closest on the global routes, and the
# clock ECO on the extracted layout then picks its flavour.
source flow/top/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach tile [get_cells -filter "ref_name == qdec_tile"] {
    set name [get_full_name $tile]
    set pin [get_pins $name/core_clk]
    set spine_mean [mean_arrival [spine_clock_pins $name] slow]
    set before [tile_clock_error $name $spine_mean]
    set driver [[[[$block findITerm $name/core_clk] getNet] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set inst [insert_buffer -buffer_cell [lindex $clock_delay_cells 0] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    set best ""
    set best_error 1e30
    foreach master $clock_delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $master]

        # Route the buffer's nets again. A wider size can move a pin into
        # the next routing cell, and the old route then no longer reaches it.
        global_route -end_incremental
        global_route -start_incremental
        estimate_parasitics -global_routing
        set error [tile_clock_error $name $spine_mean]
        if {abs($error) < abs($best_error)} {
            set best $master
            set best_error $error
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    global_route -end_incremental
    global_route -start_incremental
    puts [format "route: %s clock pin %.1f ps early, and %.1f ps with %s" $name $before $best_error $best]
}
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt

# Judge the global route before the long detailed route
estimate_parasitics -global_routing
source flow/common/stage_report.tcl
stage_report global_route
if {[worst_slack -max -scene slow] < $route_setup_floor} {
    error "setup misses by more than [expr {-$route_setup_floor}] ps on global routes, which detailed routing does not recover"
}

# Route in detail, and stop a route that has not closed within the limit
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1

# Check antennas. The kit gives no antenna rules, so the check can only
# find nothing, and it runs for the record.
if {[check_antennas -report_file $build/route_antennas.rpt] > 0} {
    error "antenna violations on the routed top ($build/route_antennas.rpt)"
}

# Repair timing on extracted wires
routed_timing_repair $platform/rcx_patterns.rules $setup_margin $hold_margin
stage_report route

source flow/common/check_clocks.tcl
write_db $build/route.odb
write_def $build/route.def
