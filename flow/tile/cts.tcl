# Tile clock tree

source flow/tile/settings.tcl
source tools/pnr_hooks.tcl
read_db $build/place.odb
source flow/common/corners.tcl
read_sdc constraints/qdec_tile.flow.sdc

# Buffer every signal port, so that no port meets logic directly and the
# port's load and wire stay off the logic behind it
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# Hold every port to its one buffer
# Repair may not add loads to a port's net or take its buffer away. Setup
# repair on the routed tile once left east_token_in[6] driving four cells,
# whose buffer had come from placement repair, and sign-off fails a port
# that meets logic directly. The clock ports stay free for the trees, and
# the supplies for global connection.
set port_nets {}
foreach port [get_ports *] {
  if {[get_full_name $port] in {core_clk ring_clk VDD VSS}} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net ne ""} {
    lappend port_nets $net
  }
}
set_dont_touch $port_nets
puts "cts: [llength $port_nets] port nets held"

# Estimate clock wires on M5, where the trunks are routed, instead of the
# kit's fitted value, which is close to M2 and overstates the tree's delay.
set_wire_rc -clock -layer M5

# Build both trees with bounded skew
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
source flow/common/clock_nets.tcl
buffer_bare_clock_nets BUFx4_ASAP7_75t_L

# Order each chain by the clock tree, before hold repair sees the links
source flow/common/scan_order.tcl

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc constraints/qdec_tile.flow.sdc
estimate_parasitics -placement

# Repair setup, then hold. Keep 6 ps of hold in hand, since flat timing
# at the top reads hold inside a block up to 6 ps worse than the block alone.
set setup_margin 10
set hold_margin 6
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

detailed_placement
check_placement
global_connect

# Report the tree, its latency at the port registers and the timing at both corners
estimate_parasitics -placement
source flow/common/port_latency.tcl
report_clock_skew > $build/cts_skew.rpt
report_clock_latency >> $build/cts_skew.rpt
report_port_latency core_clk $build/cts_latency.rpt
source flow/common/stage_report.tcl
stage_report cts

source flow/common/check_clocks.tcl
write_db $build/cts.odb
