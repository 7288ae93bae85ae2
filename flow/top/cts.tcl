# Top clock tree

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/place.odb
skip_noise_cures
source flow/common/corners.tcl
read_sdc constraints/qdec_top.flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, where the trunks are routed, instead of the
# kit's fitted value, which is close to M2 and overstates the tree's delay.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a tree of their own with the
# tiles and clock them well before the top's flops. They are hung on the
# register tree once it is built.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [$pin getNet]]
        $pin disconnect
    }
}

# Build both trees
# The tiles' timing views give the insertion delay inside each tile, so
# the trunk to the eight tile clock pins is balanced against it and the
# tiles' boundary registers meet the spine's.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Hang each SRAM on the leaf net of the nearest register of its clock
foreach sram $srams {
    lassign $sram inst root
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach term [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "name == CLK"] {
        set iterm [$block findITerm [get_full_name $term]]
        lassign [$iterm getAvgXY] found fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    set leaf [$best getNet]
    [$inst findITerm clk] connect $leaf
    puts [format "cts: %s clocked from %s, %.1f um away" [$inst getName] [$leaf getName] [expr {$best_distance / 1000.0}]]
}

# Move the spine port registers onto leaves near their common arrival
set ::clock_tree_built 1
read_sdc constraints/qdec_top.flow.sdc
estimate_parasitics -placement
source flow/top/clock_report.tcl
set port_pins {}
foreach tile [get_cells -filter "ref_name == qdec_tile"] {
    foreach pin [spine_clock_pins [get_full_name $tile]] {
        dict set port_pins [get_full_name $pin] 1
    }
}
set port_pins [dict keys $port_pins]
proc port_leaf_refresh {nets} {
    estimate_parasitics -placement
}
source flow/common/port_leaves.tcl

# Order each chain by the clock tree, before hold repair sees the links
source flow/common/scan_order.tcl

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc constraints/qdec_top.flow.sdc
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

detailed_placement
check_placement
global_connect

# Report the tree at the spine and tile registers, and the timing at both corners
estimate_parasitics -placement
source flow/top/clock_report.tcl
report_tile_clocks $build/cts_clocks.rpt
report_clock_skew > $build/cts_skew.rpt
source flow/common/stage_report.tcl
stage_report cts

source flow/common/check_clocks.tcl
write_db $build/cts.odb
