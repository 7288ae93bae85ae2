# Top pin placement

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/macros.odb
source flow/top/geometry.tcl

# Keep the edge pins level with the spine
set low [expr {$spine_bottom + $pin_guard}]
set high [expr {$spine_top - $pin_guard}]

# Syndrome, ring, test and reset pins on the west edge
set west [lmap port [get_ports {syn_* ring_* scan_in* scan_en test_mode core_rst_n}] {get_full_name $port}]
set_io_pin_constraint -pin_names $west -region left:$low-$high

# Correction and scan output pins on the east edge
set east [lmap port [get_ports {corr_* scan_out*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $east -region right:$low-$high

# Keep each bus in bit order
foreach bus {syn_data corr_data ring_in ring_out scan_in scan_out} {
    set bits [lsort -dictionary [lmap port [get_ports $bus*] {get_full_name $port}]]
    set_io_pin_constraint -group -order -pin_names $bits
}

# Bring core_clk in at the middle of the north edge, over the channel between
# tiles 1 and 2
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Place the rest on M6, which passes over the end SRAMs
place_pins -hor_layers $pin_layer -ver_layers $clock_pin_layer -min_distance 2 -min_distance_in_tracks
puts "pins: [llength $west] on the west edge, [llength $east] on the east edge, core_clk on the north edge"

write_db $build/pins.odb
