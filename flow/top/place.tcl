# Top placement repair and legalization

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/spares.odb
skip_noise_cures
source flow/common/kit.tcl

# Estimate signal wires on M4
# The kit's fitted values are close to M2 and M3, where the spine's short
# nets run. They give the long wires to the tiles and along the spine, which
# route on M4 to M7, 1.6 times the resistance of M4 and 2.6 times that of
# M7, and the design repair of placement then buffers such wires for slews
# that they never have.
set_wire_rc -signal -layer M4
read_sdc constraints/qdec_top.func.sdc
if {[llength [get_lib_cells -quiet */qdec_tile]] == 0} {
    error "no timing view of qdec_tile is loaded"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/common/check_constraints.tcl

# Buffer the ports, then repair slew, load and setup
estimate_parasitics -placement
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
set buffers 0
set taps 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    } else {
        incr logic
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            incr buffers
        }
    }
}

# Report the worst paths, the spine's and the links' apart
set report [open $build/place_timing.rpt w]
puts $report "Cells: $logic of the top's own, $buffers of them buffers and inverters, $taps taps, $macros macros"
puts $report [format "Setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report "Slew misses: [sta::max_slew_violation_count]"
puts $report "Capacitance misses: [sta::max_capacitance_violation_count]"
puts $report "Fanout misses: [sta::max_fanout_violation_count]"
close $report
report_design_area >> $build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $build/place_worst.rpt
report_checks -path_delay max -to [get_pins u_tile*/bc_*] -group_path_count 10 -digits 3 > $build/place_broadcast.rpt
report_checks -path_delay max -through [get_pins u_tile*/rd_*] -group_path_count 10 -digits 3 > $build/place_reduction.rpt
report_checks -path_delay max -through [get_pins u_tile*/east_*] -group_path_count 10 -digits 3 > $build/place_links.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
foreach report {worst broadcast reduction links electrical} {
    puts "place: $report paths in $build/place_$report.rpt"
}

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
