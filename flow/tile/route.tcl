# Tile routing

source flow/tile/settings.tcl
source tools/pnr_hooks.tcl
read_db $build/cts.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/qdec_tile.flow.sdc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cut capacity by the congestion map. With a flat 0.25 the horizontal M4
# and M6, which carry the link pins, were 63 and 66% used and overflowed on
# 76 gcell edges, while M2, M3 and M5 stayed at 41 to 47%. M4 to M6 are cut
# least, so that links run straight, and M2 most, for pin access.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M6 0.10
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# Keep 10 ps of hold in hand. Sign-off reads hold at the fast corner about
# 4 ps worse than the router's extraction, and flat timing at the top up
# to 6 ps worse again.
set setup_margin 25
set hold_margin 10

# Repair on the global routes, and route again what the repair touched
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt

# Judge the global route before the long detailed route
estimate_parasitics -global_routing
source flow/common/stage_report.tcl
stage_report global_route
set route_setup_floor -50
if {[worst_slack -max -scene slow] < $route_setup_floor} {
  error "setup misses by more than [expr {-$route_setup_floor}] ps on global routes, which detailed routing does not recover"
}

# Route in detail, and stop a route that has not closed within the limit
set route_time_limit 5400
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1

# Check antennas. The kit gives no antenna rules and has no diode cell, so
# the check is run for the record and nothing is repaired.
if {[check_antennas -report_file $build/route_antennas.rpt] > 0} {
  error "antenna violations on the routed tile (build/tile/route_antennas.rpt)"
}

# Move the port registers onto leaves near their common arrival, trying
# each pass on new routes and extracted wires
source flow/common/reroute.tcl
extract_timing
set port_pins {}
foreach pin [concat [get_fanout -from [get_ports bc_*] -endpoints_only] [get_fanin -to [get_ports rd_*] -startpoints_only]] {
  if {[catch {get_property $pin instance} cell] || $cell eq ""} continue
  foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
set port_pins [dict keys $port_pins]
proc port_leaf_refresh {nets} {
  reroute $nets
}
source flow/common/port_leaves.tcl

# Repair timing on extracted wires
routed_timing_repair $platform/rcx_patterns.rules $setup_margin $hold_margin
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
stage_report route

source flow/common/check_clocks.tcl
write_db $build/route.odb
write_def $build/route.def
