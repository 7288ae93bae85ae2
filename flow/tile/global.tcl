# Tile global placement

source flow/tile/settings.tcl
read_db $build/floorplan.odb
source flow/common/kit.tcl
read_sdc constraints/qdec_tile.func.sdc

# Place by wire length first, to learn where the flops sit
global_placement -density $place_density

source flow/common/scan_stitch.tcl

# Place again from there, driven by timing, with the chains in. Keep the
# placer's own repair passes out: they run before the cells are spread
# (overflow 0.3 and 0.18) and before the ports have their buffers, and
# buffered the vertex state and command nets far beyond what repair after
# placement and after the clock tree builds.
global_placement -timing_driven -skip_initial_place -density $place_density -keep_resize_below_overflow 0

# Tie the scan inverters and buffers and the placer's new cells to the supplies
global_connect

write_db $build/global.odb
write_verilog $build/global.v
