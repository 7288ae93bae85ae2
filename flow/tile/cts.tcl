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

# Give the port registers a subtree of their own
# The registers behind bc_* and ahead of rd_* meet the spine's registers at
# the top, so their spread counts against the port register skew. On
# shared leaves it reached 20 ps, and on a subtree of their own the tree
# builder balances them among themselves. The top's delay buffer on the
# tile's clock pin then meets them as one group.
set port_pins {}
foreach pin [concat [get_fanout -from [get_ports bc_*] -endpoints_only] [get_fanin -to [get_ports rd_*] -startpoints_only]] {
  if {[catch {get_property $pin instance} cell] || $cell eq ""} continue
  foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}
set port_pins [dict values $port_pins]
set x 0.0
set y 0.0
set block [ord::get_db_block]
foreach pin $port_pins {
  lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
  set x [expr {$x + $pin_x}]
  set y [expr {$y + $pin_y}]
}
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $port_pins \
  -location [list [expr {$x / [llength $port_pins] / $dbu}] [expr {$y / [llength $port_pins] / $dbu}]] \
  -buffer_name port_clock -net_name port_clock
detailed_placement
puts "cts: [llength $port_pins] port registers on a subtree of their own"

# Build both trees with bounded skew
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones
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
set setup_margin 25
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
