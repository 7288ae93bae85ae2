# Tile views for the top

source flow/tile/settings.tcl
source tools/pnr_hooks.tcl
read_db $build/final.odb

# Load one corner only. With several loaded, every view would get the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(FLOW_LIBS_[dict get {slow SS typical TT fast FF} $corner]) {
  read_liberty $lib
}

# Time the routed tile on its extracted wires
set ::clock_tree_built 1
read_sdc constraints/qdec_tile.view.sdc
read_spef $build/final.spef

source flow/common/check_clocks.tcl
write_timing_model -library_name qdec_tile_$corner -cell_name $design $build/${design}_$corner.lib

# Write the abstract with the slow view. Every layer that the tile uses is
# blocked over the whole die, since the top routes nothing across it below
# M7. The M6 straps are the supply pins.
if {$corner eq "slow"} {
  # Mark the clock ports as clocks, as the timing view does
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      [$block findBTerm [get_full_name $port]] setSigType CLOCK
    }
  }
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
