# QDEC top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan shift on and the reset synchronizers bypassed, as the tester does
# for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# core_clk: stream ports, the core reset and core scan chains
# The tester gives every port 4 ns of the 10 ns shift cycle. With test_mode
# high the core reset drives the logic directly, so it is timed as a
# synchronous input here.
set core [at_mean_arrival core_clk]
set core_inputs [concat [get_ports {syn_valid syn_data[*] corr_ready core_rst_n}] $core_scan_in]
set core_outputs [concat [get_ports {syn_ready corr_valid corr_data[*]}] $core_scan_out]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring_clk: weight ring, the ring reset and ring scan chains
set ring [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports {ring_in[*] ring_shift ring_apply ring_capture ring_rst_n}] $ring_scan_in]
set ring_outputs [concat [get_ports {ring_out[*] ring_ready ring_done}] $ring_scan_out]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Crossings between core_clk and ring_clk
# The functional synchronizers stay in place during shift. Bound each to one
# core period without clock latency and drop the hold check across the
# unrelated clocks, as in functional mode.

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
