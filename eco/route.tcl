# ECO routing

source eco/settings.tcl
source tools/pnr_top_hooks.tcl
source tools/pnr_eco_hooks.tcl
read_db $eco/repair.odb
skip_noise_cures
source flow/common/corners.tcl
source eco/common.tcl
set ::clock_tree_built 1
read_sdc constraints/qdec_top.flow.sdc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
set block [ord::get_db_block]

# Route again every net whose pins changed since the start
global_route -start_incremental
set cleared [clear_changed_wires]
puts "eco route: wires taken off [llength $cleared] more changed nets"
global_route -end_incremental -congestion_report_file $eco/route_congestion.rpt

# Route in detail
detailed_route -output_drc $eco/route_drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1

# Check antennas. The kit gives no antenna rules, so the check can only
# find nothing, and it runs for the record.
if {[check_antennas -report_file $eco/route_antennas.rpt] > 0} {
    error "antenna violations on the ECO's routes ($eco/route_antennas.rpt)"
}

# Record the nets that the ECO routed
set file [open $eco/rerouted.txt w]
foreach net [changed_nets] {
    puts $file [$net getName]
}
close $file

write_db $eco/route.odb
