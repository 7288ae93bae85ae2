# Top flow settings

set design qdec_top
set build build/top

# Floorplan
set channel 8.0
set spine_least 38.0
set edge 1.0
set bump_pitch 50.0
set link_share 0.55
set table_offset 6.0
set macro_grid 0.192

# The flips SRAM has some 145 pins beyond the spine, which reach it on M3
# between the SRAM and the row ends. With half of those tracks free they
# need 10.5 um, and 10.8 um keeps the die on ten bump pitches with the
# routed tile.
set sram_gap 10.8

# Rows and taps
set halo_x 2.16
set halo_y 1.08
set tap_distance 25

# Wrap links
# Each wrap net gets one repeater where it crosses the spine. The repeaters
# stand in columns link_column_pitch apart beside the end SRAMs.
set link_repeater BUFx4f_ASAP7_75t_L
set link_column_pitch 1.08

# Pins
set pin_layer M6
set clock_pin_layer M7
set pin_guard 1.0

# Power grid
set rail_width 0.018
set spine_strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set bump_strap_pitch 10.0
set m7_strap_width 0.544
set m8_strap_width 1.6
set m9_strap_width 1.6
set sram_strap_pitch 1.08

# The default via arrays break the kit's via spacing on these layers.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan
# The top's own chains follow the tiles' 40, with four on core_clk and the
# last on ring_clk. The reset synchronizers keep plain flops, since
# test_mode bypasses them in shift.
set scan_first_chain 40
set scan_core_chains 4
set scan_ring_chain 44
set scan_keep {u_core_reset_sync.* u_ring_reset_sync.*}
set scan_lane_width 8.0
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25

# Spine port registers move to leaves within 4 ps of their median arrival,
# at most 40 um away and at most 3 onto one leaf a pass
set port_leaf_window 4.0
set port_leaf_reach 40.0
set port_leaf_loads 3
set port_leaf_passes 3
set port_leaf_pattern clknet_leaf_*_core_clk

# Delay buffer sizes on the tile clock pins, tried on the global routes,
# and the flavours that the clock ECO tries on the extracted layout
set clock_delay_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_flavours {_L _SL}

# Repair margins
set setup_margin 10
set hold_margin 10

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_setup_floor -50
set route_time_limit 5400

# Placement
set place_density 0.60

# Fill
# Decaps come first, in both flavours, so that each gap can match the
# implant of its neighbours.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Spares
# Three flops to a group, a grid of groups along the spine's units, and the
# inputs of each group tied low by tie cells of at most 16 loads.
set spare_cells {SDFHx1_ASAP7_75t_L 3 FAx1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
set spare_units {ingress u_ingress.* loader u_loader.* controller u_ctrl.* committer u_committer.*
  reduce u_reduce.* ring u_ring_ctrl.*}
set spare_columns 12
set spare_rows 2
set spare_line_width 4.4
set spare_search 20.0
