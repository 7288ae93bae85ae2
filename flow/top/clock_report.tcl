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

# Clock pins of the spine registers that drive a tile's broadcast inputs or
# take its reduction outputs
proc spine_clock_pins {tile} {
    set found {}
    set pins [concat [get_fanin -to [get_pins $tile/bc_*] -startpoints_only] \
        [get_fanout -from [get_pins $tile/rd_*] -endpoints_only]]
    foreach pin $pins {
        if {[catch {get_property $pin instance} cell] || $cell eq ""} continue
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    dict values $found
}

# Mean clock arrival over a list of clock pins in one scene
proc mean_arrival {pins scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Insertion from a tile's clock pin to its port registers at a clock slew,
# read from the tile's own layout, where it is given at a few slews
proc port_insertion {slew} {
    set table [string map {"\n" " "} [exec cat $::env(TILE_PORT_CLOCK)]]
    set slews {}
    dict for {key value} $table {
        if {[regexp {^insertion_mean_([0-9]+)$} $key -> at]} {
            lappend slews $at
        }
    }
    set slews [lsort -integer $slews]
    set low [lindex $slews 0]
    foreach high $slews {
        if {$high >= $slew} break
        set low $high
    }
    set low_value [dict get $table insertion_mean_$low]
    set high_value [dict get $table insertion_mean_$high]
    if {$high == $low} {
        return $low_value
    }
    set share [expr {min(1.0, max(0.0, double($slew - $low) / ($high - $low)))}]
    expr {$low_value + $share * ($high_value - $low_value)}
}

# Time by which a tile's port registers come before the spine registers'
# mean, in the slow scene; positive when the tile's clock is early
proc tile_clock_error {tile spine_mean} {
    set pin [get_pins $tile/core_clk]
    set slew [get_property $pin slew_max_rise]
    expr {$spine_mean - [port_insertion $slew] - [clock_arrival $pin slow]}
}
