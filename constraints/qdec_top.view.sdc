# QDEC top, timing views for the chip

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port loads
# No input has a driving cell. The chip times its own drivers into the
# view's pins, and a driver on core_clk would be counted into every arc.
set_load 2 [all_outputs]

# Scan chains by clock
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 45} {incr chain} {
    if {$chain % 5 == 4} {
        lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
        lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}

# Test controls
# Leave scan_en and test_mode free, so that the views hold the scan and
# reset bypass arcs that the chip needs in mode shift. They take a whole
# core cycle.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# core_clk: syndrome ingress and correction
set core_inputs [get_ports {syn_valid syn_data[*] corr_ready}]
set core_outputs [get_ports {syn_ready corr_valid corr_data[*]}]
set_input_delay {*}$core -max 450 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 400 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Reserved syndrome bits
# syn_data[63:49] drive nothing. A delay that counts from a register's clock
# pin leaves them as unconstrained ends, so they keep a delay on the clock
# alone.
set reserved {}
for {set bit 49} {$bit < 64} {incr bit} {
    lappend reserved "syn_data\[$bit\]"
}
set_input_delay -clock core_clk -max 450 [get_ports $reserved]
set_input_delay -clock core_clk -min 0 [get_ports $reserved]

# core_clk: scan chains
set_input_delay {*}$core -max 200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# ring_clk: weight ring and ring scan chains
set ring [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports {ring_in[*] ring_shift ring_apply ring_capture}] $ring_scan_in]
set ring_outputs [concat [get_ports {ring_out[*] ring_ready ring_done}] $ring_scan_out]
set_input_delay {*}$ring -max 10000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 10000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets
# Both resets are asynchronous to every clock and reach only the first stage
# of their synchronizer while test_mode is low. Bound them to one core period.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# apply_req, apply_ack and ring_frozen each enter a three-stage synchronizer,
# those of ring_frozen inside the tiles. Bound each to one core period without
# clock latency and drop the hold check across the unrelated clocks.

# apply_req into the core's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_apply_req_sync.sample*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_apply_req_sync.sample*]

# ring_frozen into each tile's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ring_ctrl.frozen_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_ring_ctrl.frozen_q*] -to [get_clocks core_clk]

# apply_ack into the ring controller's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_ring_ctrl.u_ack_sync.sample*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ring_ctrl.u_ack_sync.sample*]
