# Clock arrival at the spine registers and the tile pins

# Write the mean core_clk arrival at the top's own registers and at each
# tile's clock pin, for every scene. A tile's boundary registers see its
# pin's arrival plus the tile's own insertion delay, which the trunk is
# balanced against.
proc report_tile_clocks {file} {
    set report [open $file w]
    puts $report [format "%-8s %-34s %9s %9s %9s" Scene Sinks Min Mean Max]
    foreach scene [get_scenes] {
        set scene [$scene name]
        set times {}
        foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "name == CLK"] {
            set time [clock_arrival $pin $scene]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%-8s %-34s %9.1f %9.1f %9.1f" $scene "[llength $times] registers" \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == qdec_tile"] -filter "name == core_clk"] {
            set time [clock_arrival $pin $scene]
            puts $report [format "%-8s %-34s %9s %9.1f" $scene [get_full_name $pin] "" $time]
        }
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
            set time [clock_arrival $pin $scene]
            puts $report [format "%-8s %-34s %9s %9.1f" $scene [get_full_name $pin] "" $time]
        }
    }
    close $report
    puts "Clock arrival (ps):"
    puts [exec cat $file]
}

# Mean of the early and late core_clk rise at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}
