# QDEC top, layout flow

source [file join [file dirname [info script]] qdec_top.func.sdc]

# Scan controls
# Free scan_en and test_mode, so that repair also sees the shift paths,
# whose hold sign-off checks in mode shift. With test_mode held at 0 the
# reset bypasses that it selects were never repaired, and ring_rst_n into
# u_ring_ctrl.tile_rst_n missed hold at FF by 2 ps in mode shift.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# scan_en itself changes only between shift cycles of 10 ns, so its own
# paths to core_clk registers get ten cycles for setup and keep their hold
# check.
set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 9 -hold -from [get_ports scan_en] -to [get_clocks core_clk]

# Its paths to ring_clk registers, most of them inside the tiles, would
# otherwise get the 1 ns between the nearest core and ring edges, and the
# tiles' ring scan flops take some 600 ps of that for setup. They get the
# same ten core cycles, counted at the launch, since scan_en is steady over
# a shift cycle in which both clocks run at 10 ns.
set_multicycle_path 10 -setup -start -from [get_ports scan_en] -to [get_clocks ring_clk]
set_multicycle_path 9 -hold -start -from [get_ports scan_en] -to [get_clocks ring_clk]

# Reserved syndrome bits
# syn_data[63:49] drive nothing. Once the tree is built their delay counts
# from a register's clock pin, and the router then takes them for untimed
# path ends, so they keep a delay on the clock alone.
set reserved {}
for {set bit 49} {$bit < 64} {incr bit} {
    lappend reserved "syn_data\[$bit\]"
}
set_input_delay -clock core_clk -max 450 [get_ports $reserved]
set_input_delay -clock core_clk -min 0 [get_ports $reserved]

# Ring reset hold
# The flat timing of both levels counts the ring_rst_n budget from the mean
# over the tiles' ring registers too, which came 9 ps ahead of the top's own
# mean on the routed top of the planned wrap links, and the path then missed
# hold there by 0.03 ps. The layout repairs it against an input 20 ps earlier
# so that it holds at either reference. Sign-off reads the mode's own file.
set_input_delay {*}$ring -min -20 [get_ports ring_rst_n]
