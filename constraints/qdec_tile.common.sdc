# QDEC tile constraints common to both modes

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan controls, held in each mode as the tester holds them
if {$test_value ne "free"} {
  # Hold scan_en at 0 in mode func and at 1 in mode shift, as the tester does.
  set_case_analysis $test_value [get_ports scan_en]
  # Hold test_mode with it, since the tester sets both together.
  set_case_analysis $test_value [get_ports test_mode]
}

# Drivers
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Loads. Link and reduction outputs carry about 100 um of wire, which the
# wrap links between the rows and the reduction wires into the spine reach.
set link_outputs [get_ports -filter "direction == output" {west_* east_*}]
set_load -pin_load 20 $link_outputs
set_load -pin_load 20 [get_ports rd_*]
set_load -pin_load 6 [get_ports {ring_out* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Scan controls left free take a whole core cycle
if {$test_value eq "free"} {
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
}

# Broadcast, reset and tile index from the spine repeater register
set spine_inputs [get_ports {bc_* core_rst_n tile_id*}]
set_input_delay {*}$core -max 600 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs

# Reduction record to the half-spine register
set_output_delay {*}$core -max [expr {$core_period - 300}] [get_ports rd_*]
set_output_delay {*}$core -min 0 [get_ports rd_*]

# Time-like links to the neighbouring tiles
set link_inputs [get_ports -filter "direction == input" {west_* east_*}]
set_input_delay {*}$core -max 500 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max [expr {$core_period - 350}] $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Weight ring
set ring_budget [expr {0.55 * $ring_period}]
set ring_inputs [get_ports {ring_in* ring_shift ring_capture ring_frozen ring_rst_n}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan chains 0 to 3 on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan chain 4 on the ring clock
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# Ring to core crossings
set frozen_sample [get_pins u_frozen_sync.sample*/D]
set ring_stages [get_cells *u_ring_stage.q*]
set working_weights [get_pins *u_edge.weight_half*/D]

# Bound ring_frozen into the first stage of u_frozen_sync. The bound counts
# from the ring clock edge, so it is the ring budget plus one core period
# inside the tile. It names only the stage, because the port keeps its ring
# clock input delay and so stays a ring clock signal.
set_max_delay -ignore_clock_latency -to $frozen_sample [expr {$ring_budget + $core_period}]
# Leave its hold unchecked, because the two clocks have no phase relation.
set_false_path -hold -to $frozen_sample

# Bound the copy of the ring stages into the working weights to one core
# period. The copy happens only while u_frozen_sync reads the ring frozen,
# when the stages hold still.
set_max_delay -ignore_clock_latency -from $ring_stages -to $working_weights $core_period
# Leave its hold unchecked for the same reason.
set_false_path -hold -from $ring_stages -to $working_weights
