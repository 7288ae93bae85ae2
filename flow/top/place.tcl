# Top placement

source flow/top/settings.tcl
read_db $build/pdn.odb
source flow/common/kit.tcl
read_sdc constraints/qdec_top.func.sdc
if {[llength [get_lib_cells -quiet */qdec_tile]] == 0} {
    error "no timing view of qdec_tile is loaded"
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Stop on an unconstrained endpoint or port
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops]} {
    error "the constraints leave paths untimed"
}

# Place globally, led by timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and setup
buffer_ports
repair_design
repair_timing -setup

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# Count the top's own cells
set logic 0
set taps 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr logic
    }
}
puts "place: $logic cells of the top's own, $taps taps and end caps, $macros macros"

# Report the worst paths, the spine's and the links' apart
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $build/place_worst.rpt
report_checks -path_delay max -to [get_pins u_tile*/bc_*] -group_path_count 10 -digits 3 > $build/place_broadcast.rpt
report_checks -path_delay max -through [get_pins u_tile*/rd_*] -group_path_count 10 -digits 3 > $build/place_reduction.rpt
report_checks -path_delay max -through [get_pins u_tile*/east_*] -group_path_count 10 -digits 3 > $build/place_links.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
foreach report {worst broadcast reduction links} {
    puts "place: $report paths in $build/place_$report.rpt"
}

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
