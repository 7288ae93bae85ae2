# Views of the ECO's top for the chip

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
set routed $::env(ECO_VIEW_ROUTED)
read_db $routed/final.odb

# Load one corner only, as for release 1.1.1's views
set corner $::env(VIEW_CORNER)
foreach lib $::env(FLOW_LIBS_[dict get {slow SS typical TT fast FF} $corner]) {
    read_liberty $lib
}

# Time the routed top on its extracted wires, the tiles by their own views
set ::clock_tree_built 1
read_sdc constraints/qdec_top.view.sdc
read_spef $routed/final.spef

set views $::env(VIEW_OUT)
write_timing_model -library_name qdec_top_$corner -cell_name $design $views/${design}_$corner.lib

# Write the abstract with the slow view, every used layer blocked and the
# clock ports marked as clocks
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            [$block findBTerm [get_full_name $port]] setSigType CLOCK
        }
    }
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
