# Tile flow settings

set design qdec_tile
set build build/tile

# Floorplan
set utilization 0.54
set aspect 1.2
# The core is fixed at the outline that 54% gave the tile of R03, so that
# the turned tiles' pins keep their access at the top as the netlist moves.
set core_rows 317
set core_sites 1899
set core_margin 1.08
set monitor_instance u_monitor
set monitor_orientation R0
set tap_distance 25

# Pins
set link_layers {M4 M6}
set spine_layer M5
set pin_track_step 2
set pin_guard 1.0

# Power grid
set strap_pitch 5.4
# M5 straps at half the M6 pitch shorten the M2 rails between stacked vias.
# At 5.4 um the clock buffers' rails dropped 0.40% against the tile's 0.3%.
set m5_strap_pitch 2.7
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# Scan
set scan_core_chains 4
set scan_ring_chain 4
set scan_keep {}
set scan_lane_width 8.0
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# Clock tree
# Port registers move to leaves within 4 ps of their median arrival, at
# most 20 um away and at most 3 onto one leaf a pass
set port_leaf_window 4.0
set port_leaf_reach 20.0
set port_leaf_loads 3
set port_leaf_passes 3
set port_leaf_pattern clknet_leaf_*_port_clock*

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.70

# Spares
# One group of each cell type, a grid of groups over the units' cells, and
# the inputs of each group tied low by tie cells of at most 16 loads.
set spare_cells {SDFHx1_ASAP7_75t_L 1 FAx1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
set spare_units {node u_tile_node.* link u_link.* vertices *u_vertex.* edges *u_edge.*}
set spare_columns 5
set spare_rows 5
set spare_line_width 3.6
set spare_search 12.0
