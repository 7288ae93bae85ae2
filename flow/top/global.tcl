# Top global placement and scan chains

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/pdn.odb
skip_noise_cures
source flow/common/kit.tcl

# Estimate signal wires on M4
# The kit's fitted values are close to M2 and M3, where the spine's short
# nets run. They give the long wires to the tiles and along the spine, which
# route on M4 to M7, 1.6 times the resistance of M4 and 2.6 times that of
# M7, and the design repair of placement then buffers such wires for slews
# that they never have.
set_wire_rc -signal -layer M4

# Swap the top's own flops for scan flops. The swap makes each flop anew,
# so it comes before the constraints that name the synchronizers.
source flow/common/scan_swap.tcl
global_connect

read_sdc constraints/qdec_top.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Plan the wrap link repeaters before any placement
source flow/top/links.tcl

# Place by wire length first, to learn where the flops sit
global_placement -density $place_density

source flow/common/scan_stitch.tcl

# Place again from there, driven by timing, with the chains in
global_placement -timing_driven -skip_initial_place -density $place_density

# Tie the scan inverters and buffers and the placer's new cells to the supplies
global_connect

write_db $build/global.odb
write_verilog $build/global.v
