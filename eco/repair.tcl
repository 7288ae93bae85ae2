# ECO timing repair on the new nets

source eco/settings.tcl
source tools/pnr_top_hooks.tcl
source tools/pnr_eco_hooks.tcl
read_db $eco/place.odb
skip_noise_cures
source flow/common/corners.tcl
source eco/common.tcl
set ::clock_tree_built 1
read_sdc constraints/qdec_top.flow.sdc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
set block [ord::get_db_block]
set starts [start_names]

# Route the changed nets globally, from scratch
global_route -start_incremental
set cleared [clear_changed_wires]
puts "eco repair: wires taken off [llength $cleared] changed nets"
global_route -end_incremental
estimate_parasitics -global_routing
source flow/common/stage_report.tcl
set build $eco
stage_report eco_placed

# Repair slew, load, setup and hold on the new nets only. The start cells
# are locked too, since the repair otherwise shifts neighbours to make room
# for its buffers.
hold_start_design $starts
set statuses [lock_start $starts]
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
puts "eco repair: [expr {[llength [$block getInsts]] - $before}] cells added by repair"
unlock_start $statuses

# Make room for the repair's cells and legalize them with the start locked
set unplaced {}
foreach inst [$block getInsts] {
    if {![dict exists $starts [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend unplaced $inst
    }
}
rows_load
set repair_cells {}
foreach inst $unplaced {
    set box [$inst getBBox]
    set clear 1
    foreach index [rows_under [$box yMin] [$box yMax]] {
        foreach interval $row_blocked($index) {
            lassign $interval low high
            if {$low < [$box xMax] && $high > [$box xMin] && !($low == [$box xMin] && $high == [$box xMax])} {
                set clear 0
            }
        }
        foreach fill $row_fill($index) {
            lassign $fill low high
            if {$low < [$box xMax] && $high > [$box xMin]} {
                set clear 0
            }
        }
    }
    if {!$clear} {
        lappend repair_cells $inst
    }
}
foreach inst $repair_cells {
    set box [$inst getBBox]
    foreach index [rows_under [$box yMin] [$box yMax]] {
        set row_blocked($index) [lsearch -all -inline -not -exact $row_blocked($index) [list [$box xMin] [$box xMax]]]
    }
}
set fill_removed [legalize_cells $repair_cells]
puts "eco repair: [llength $repair_cells] cells moved into free slots, [llength $fill_removed] fill cells removed"
set file [open $eco/fill_removed.txt a]
foreach name $fill_removed {
    puts $file $name
}
close $file
place_new_cells $starts
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
stage_report eco_repaired
write_db $eco/repair.odb
