# Tile global placement

source flow/tile/settings.tcl
read_db $build/floorplan.odb
source flow/common/kit.tcl
read_sdc constraints/qdec_tile.func.sdc

# Place by wire length first, to learn where the flops sit
global_placement -density $place_density

source flow/common/scan_stitch.tcl

# Place again from there, driven by timing, with the chains in
global_placement -timing_driven -skip_initial_place -density $place_density

# Tie the scan inverters and buffers and the placer's new cells to the supplies
global_connect

write_db $build/global.odb
write_verilog $build/global.v
