# Clock latency at the port registers

# Find the registers of a clock that take data from an input port or drive
# an output port, and write the spread of the clock's arrival at them for
# every scene. The top balances its trunk against the mean.
proc report_port_latency {clock file} {
  set clocked {}
  foreach inst [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $inst] 1
  }
  set inputs [get_ports -filter "direction == input" {bc_* core_rst_n tile_id* west_* east_*}]
  set outputs [get_ports -filter "direction == output" {rd_* west_* east_*}]
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    set name [string range $pin_name 0 [expr {$slash - 1}]]
    if {[dict exists $clocked $name]} {
      dict set names $name 1
    }
  }

  set report [open $file w]
  puts $report [format "%-12s %9s %9s %9s   %s" Scene Min Mean Max "(ps, $clock at [dict size $names] port registers)"]
  foreach scene [get_scenes] {
    set scene [$scene name]
    set times {}
    foreach name [dict keys $names] {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name/CLK]]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {![llength $times]} {
      error "no arrival of $clock at the port registers in scene $scene"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-12s %9.1f %9.1f %9.1f" $scene [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  close $report
  puts "Port register latency of $clock:"
  puts [exec cat $file]
}
