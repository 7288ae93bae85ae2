# QDEC top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan shift and the reset bypass off, so that this mode times the
# functional paths only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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

# core_clk: syndrome ingress and correction
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {syn_valid syn_data[*] corr_ready}]
set core_outputs [get_ports {syn_ready corr_valid corr_data[*]}]
set_input_delay {*}$core -max 450 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 400 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# core_clk: scan chains
# The chains carry no data in this mode, but the tiles' views still time
# them. Give them 200 ps outside, so that a chain from a tile at one end of
# the die can reach a pin at the other end within the cycle.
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
# The zero input delay lets the timer see their paths as clocked, and the
# bound replaces the setup check. The hold check stays, because mode shift
# times the same paths as inputs and the layout repairs hold in this mode.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# apply_req, apply_ack and ring_frozen each enter a three-stage synchronizer,
# those of ring_frozen inside the tiles. Bound each to one core period without
# clock latency, so that every tile sees ring_frozen change within a core
# cycle of the others, and drop the hold check across the unrelated clocks.

# apply_req into the core's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_apply_req_sync.sample*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_apply_req_sync.sample*]

# ring_frozen into each tile's synchronizer
# The tiles also read ring_frozen in the ring domain, so these run from the
# frozen flag's register to core_clk checks only.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ring_ctrl.frozen_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_ring_ctrl.frozen_q*] -to [get_clocks core_clk]

# apply_ack into the ring controller's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_ring_ctrl.u_ack_sync.sample*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ring_ctrl.u_ack_sync.sample*]
