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
# between the SRAM and the row ends, with half of those tracks free.
set sram_gap 12.0

# Rows and taps
set halo_x 2.16
set halo_y 1.08
set tap_distance 25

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

# The default via arrays break the kit's via spacing on these layers.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Placement
set place_density 0.60
