# Top views for the chip

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/final.odb

# Load one corner only. With several loaded, every view would get the slow
# corner's clock-to-output, which hides hold in the chip.
set corner $::env(VIEW_CORNER)
foreach lib $::env(FLOW_LIBS_[dict get {slow SS typical TT fast FF} $corner]) {
    read_liberty $lib
}

# Time the routed top on its extracted wires, the tiles by their own views
set ::clock_tree_built 1
read_sdc constraints/qdec_top.view.sdc
read_spef $build/final.spef

set views $::env(VIEW_OUT)
source flow/common/check_clocks.tcl
write_timing_model -library_name qdec_top_$corner -cell_name $design $views/${design}_$corner.lib

# Write the abstract with the slow view. Every layer that the top uses is
# blocked over the whole die, M8 and M9 included, since they carry the
# bump straps. The M9 straps are the supply pins.
if {$corner eq "slow"} {
    # Mark the clock ports as clocks, as the timing view does
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            [$block findBTerm [get_full_name $port]] setSigType CLOCK
        }
    }
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
