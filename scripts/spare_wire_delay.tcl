# Spare connection delay at the slow corner

set out_dir $::env(SPARE_OUT)
set libs $::env(SPARE_LIBS)
set rc_file $::env(SPARE_RC)
set stage_logs [expr {[info exists ::env(SPARE_LOGS)] ? $::env(SPARE_LOGS) : {}}]
file mkdir $out_dir

# Grid pitch of each level's groups (um) and the outline of one group: its
# lines of cells are at most the settings' spare_line_width long, in three
# rows of 0.27 um
set plan {
  tile {pitch_x 20.2 pitch_y 17.0 group_width 3.6 group_height 0.81}
  top  {pitch_x 40.1 pitch_y 25.6 group_width 4.4 group_height 0.81}
}

# Spare cells that can drive a new connection. Long connections are driven
# by the x2 cells, which the result names.
set drivers {
  INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO21x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L FAx1_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L
}
set long_drivers {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L}
set load_cell NAND2x1_ASAP7_75t_L
set insert_cell BUFx2_ASAP7_75t_L
set port_driver BUFx2_ASAP7_75t_L
set layers {M2 M3 M4 M5 M6 M7 average}
set sweep {5 10 15 20 25 30 40 50 60 80}
set segments 10
set derate 1.05
set floor_ps 10.0

# Clock leaves that a spare flop may join: the tree's buffers, each with the
# median leaf of release 1.1.1's routed top (37 sinks, 5.8 fF of wire)
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_sinks 37
set leaf_wire 5.8
set leaf_layer M4

# Read the wire values of the kit
puts "spare wire: wire values from $rc_file"
set rc_text [read [set channel [open $rc_file]]]
close $channel
set rc {}
foreach layer $layers {
  if {$layer eq "average"} {
    set found [regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> ohms farads]
  } else {
    set found [regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> ohms farads]
  }
  if {!$found} {
    error "spare wire: no values for $layer in $rc_file"
  }
  dict set rc $layer [list $ohms $farads]
}

# Longest connection of the plan: from the point of the units' box
# farthest from every group to the far side of its nearest group
proc plan_reach {level} {
  dict with level {
    set near [expr {($pitch_x + $pitch_y) / 2.0}]
    return [expr {$near + ($group_width + $group_height) / 2.0}]
  }
}

# Longest connection as built, from the groups that a spares stage logged
proc built_reach {log} {
  set text [read [set channel [open $log]]]
  close $channel
  if {![regexp {units span \((\S+) (\S+)\) to \((\S+) (\S+)\) um} $text -> left bottom right top]
      || ![regexp {in (\d+) lines of up to (\S+) um} $text -> lines width]
      || ![regexp {pitch (\S+) x (\S+) um} $text -> pitch_x pitch_y]} {
    error "spare wire: $log holds no spares stage summary"
  }
  set height [expr {$lines * 0.27}]
  set groups {}
  foreach {-> x y} [regexp -all -inline -line {^spare_g\d+\s+(\S+)\s+(\S+)} $text] {
    lappend groups [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
  }
  if {[llength $groups] < 2} {
    error "spare wire: $log lists fewer than two groups"
  }
  set worst 0
  set worst_place {}
  for {set x $left} {$x <= $right} {set x [expr {$x + 0.5}]} {
    for {set y $bottom} {$y <= $top} {set y [expr {$y + 0.5}]} {
      set distances [lsort -real [lmap group $groups {
        expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}
      }]]
      if {[lindex $distances 0] > $worst} {
        set worst [lindex $distances 0]
        set worst_place [format "(%.1f %.1f)" $x $y]
      }
    }
  }
  return [list [expr {$worst + ($width + $height) / 2.0}] $pitch_x $pitch_y [llength $groups] $worst_place]
}

set reach {}
set built {}
dict for {name level} $plan {
  dict set reach $name [plan_reach $level]
  puts [format "spare wire: %s, pitch %.1f x %.1f um, longest connection %.1f um" $name \
    [dict get $level pitch_x] [dict get $level pitch_y] [dict get $reach $name]]
}
foreach log $stage_logs {
  set name [file tail [file dirname $log]]
  if {![file exists $log]} {
    dict set built $name "not checked, no spares stage log at $log"
    puts "spare wire: $name as built not checked, no log at $log"
    continue
  }
  lassign [built_reach $log] length pitch_x pitch_y count place
  dict set built $name [format "%.1f um (%d groups, pitch %.2f x %.2f um, worst point %s)" \
    $length $count $pitch_x $pitch_y $place]
  dict set reach ${name}_built $length
  puts "spare wire: $name as built, [dict get $built $name]"
}

# Read the slow corner. The kit's libraries hold timing groups on output
# pins, which the reader would report for every cell.
puts "spare wire: reading [llength $libs] libraries"
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
proc pins_of {cell direction} {
  set found {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$cell]] {
    if {[get_property $pin direction] eq $direction} {
      lappend found [get_property $pin name]
    }
  }
  return [lsort -unique $found]
}
proc pin_load {cell pin} {
  return [get_property [lindex [get_lib_pins */$cell/$pin] 0] capacitance]
}
set clock_pin_load [pin_load SDFHx1_ASAP7_75t_L CLK]
set leaf_load [expr {$leaf_sinks * $clock_pin_load + $leaf_wire - [pin_load $load_cell A]}]

# Cases: each driver output over the sweep and the connections of the plan
# on every layer; a spare buffer put into a net with a connection on each
# side; a spare flop joined to a clock leaf. Length 0 is each case's base,
# and a leaf's base has no spare flop.
set lengths [lsort -real -unique [concat 0 $sweep [dict values $reach]]]
set reaches [lsort -real -unique [concat 0 [dict values $reach]]]
set cases {}
foreach cell $drivers {
  foreach pin [pins_of $cell output] {
    foreach length $lengths {
      foreach layer $layers {
        lappend cases [list wire $cell $pin $length $layer]
      }
    }
    foreach length $reaches {
      foreach layer $layers {
        lappend cases [list insert $cell $pin $length $layer]
      }
    }
  }
}
foreach cell $leaf_buffers {
  foreach length $reaches {
    lappend cases [list leaf $cell Y $length $leaf_layer]
  }
}
puts "spare wire: [llength $cases] cases"

# Write the netlist and the wires
set verilog [open $out_dir/spare_wire.v w]
set spef [open $out_dir/spare_wire.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_wire\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"spare_wire_delay.tcl\"\n*VERSION \"1\""
puts $spef "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"

# Write a net from a driver pin: a pin at the driver, a ladder of the given
# length to its end, and extra capacitance at the driver and at the end
proc wire {net driver near far length layer {driver_extra 0} {far_extra 0}} {
  global spef rc segments
  lassign [dict get $rc $layer] ohms farads
  set resistance [expr {max($ohms * $length / $segments, 1e-6)}]
  set capacitance [expr {$farads * $length / $segments}]
  set pins [list [list $driver O]]
  foreach pin $near {
    lappend pins [list $pin I]
  }
  set end $net:$segments
  if {$far ne ""} {
    lappend pins [list $far I]
    set end $far
  }
  set nodes [list $driver]
  for {set index 1} {$index < $segments} {incr index} {
    lappend nodes $net:$index
  }
  lappend nodes $end
  set total [expr {$capacitance * $segments + $driver_extra + $far_extra}]
  puts $spef "*D_NET $net [format %.6f $total]\n*CONN"
  foreach pin $pins {
    puts $spef "*I [join $pin { }]"
  }
  puts $spef "*CAP"
  set count 0
  foreach node $nodes {
    set share [expr {$node eq $driver || $node eq $end ? 0.5 : 1.0}]
    set extra [expr {$node eq $driver ? $driver_extra : ($node eq $end ? $far_extra : 0)}]
    puts $spef "[incr count] $node [format %.6f [expr {$capacitance * $share + $extra}]]"
  }
  puts $spef "*RES"
  set count 0
  foreach a [lrange $nodes 0 end-1] b [lrange $nodes 1 end] {
    puts $spef "[incr count] $a $b [format %.6f $resistance]"
  }
  foreach pin $near {
    puts $spef "[incr count] $driver $pin 0.000001"
  }
  puts $spef "*END\n"
}

set ports {clk}
set nets {}
set body {}
set index 0
foreach case $cases {
  lassign $case kind cell pin length layer
  lappend ports in_$index out_$index
  lappend nets w_$index v_$index
  if {[string match SDFH* $cell]} {
    set inputs ".CLK(clk)"
  } else {
    set inputs [join [lmap input [pins_of $cell input] { string cat ".$input\(in_$index\)" }] ", "]
  }
  append body "  $cell drive_$index ($inputs, .$pin\(w_$index\));\n"
  set load_input w_$index
  switch $kind {
    wire {
      wire w_$index drive_$index:$pin {} load_$index:A $length $layer
    }
    insert {
      append body "  $insert_cell insert_$index (.A(w_$index), .Y(v_$index));\n"
      wire w_$index drive_$index:$pin {} insert_$index:A $length $layer
      wire v_$index insert_$index:Y {} load_$index:A $length $layer
      set load_input v_$index
    }
    leaf {
      if {$length == 0} {
        wire w_$index drive_$index:$pin load_$index:A "" 0 $layer $leaf_load 0
      } else {
        wire w_$index drive_$index:$pin load_$index:A "" $length $layer $leaf_load $clock_pin_load
      }
    }
  }
  append body "  $load_cell load_$index (.A($load_input), .Y(out_$index));\n"
  incr index
}
puts $verilog "module spare_wire ([join $ports {, }]);\n  input clk;"
foreach port [lrange $ports 1 end] {
  puts $verilog "  [expr {[string match in_* $port] ? "input" : "output"}] $port;"
}
puts $verilog "  wire [join $nets {, }];"
puts $verilog "$body\endmodule"
close $verilog
close $spef

# Time every case with an ideal clock and sign-off's late derate
puts "spare wire: timing"
read_verilog $out_dir/spare_wire.v
link_design spare_wire
read_spef $out_dir/spare_wire.spef
create_clock -name clk -period 1000 [get_ports clk]
set_clock_transition 30 [get_clocks clk]
set data_inputs [get_ports in_*]
set_input_delay 0 -clock clk $data_inputs
set_driving_cell -lib_cell $port_driver -pin Y $data_inputs
set_output_delay 0 -clock clk [get_ports out_*]
set_load 1.0 [get_ports out_*]
set_timing_derate -late $derate

proc arrival {index edge} {
  set ends [find_timing_paths -${edge}_to [get_ports out_$index] -path_delay max]
  set points [get_property [lindex $ends 0] points]
  return [get_property [lindex $points end] arrival]
}
set base {}
set arrivals {}
set index 0
foreach case $cases {
  lassign $case kind cell pin length layer
  foreach edge {rise fall} {
    dict set arrivals $index $edge [arrival $index $edge]
  }
  if {$length == 0} {
    dict set base [list $kind $cell $pin $layer] $index
  }
  incr index
}

# Added delay of a case: the worst edge at the load's output against its
# base
set added {}
set index 0
foreach case $cases {
  lassign $case kind cell pin length layer
  set zero [dict get $base [list $kind $cell $pin $layer]]
  set worst -1e9
  foreach edge {rise fall} {
    set worst [expr {max($worst, [dict get $arrivals $index $edge] - [dict get $arrivals $zero $edge])}]
  }
  dict set added $case $worst
  incr index
}

# Worst added delay of a kind at one length over the given drivers and layers
proc worst_over {kind length cells layers} {
  global added
  set worst [list -1e9 {}]
  dict for {case delay} $added {
    lassign $case case_kind cell pin case_length layer
    if {$case_kind eq $kind && abs($case_length - $length) < 1e-9 && $cell in $cells
        && $layer in $layers && $delay > [lindex $worst 0]} {
      set worst [list $delay "$cell/$pin on $layer"]
    }
  }
  return $worst
}

# Length at which a driver output adds the floor's delay on a layer
proc floor_length {cell pin layer} {
  global added sweep floor_ps
  set previous_length 0
  set previous_delay 0
  foreach length $sweep {
    set delay [dict get $added [list wire $cell $pin $length $layer]]
    if {$delay >= $floor_ps} {
      return [expr {$previous_length + ($length - $previous_length)
        * ($floor_ps - $previous_delay) / ($delay - $previous_delay)}]
    }
    set previous_length $length
    set previous_delay $delay
  }
  return [lindex $sweep end]
}

# Report
puts "spare wire: writing the report"
set wire_layers [lsearch -all -inline -not $layers average]
set report [open $out_dir/report.txt w]
puts $report "Spare connection delay at the slow corner"
puts $report ""
puts $report "Libraries: [join [lmap lib $libs {file tail $lib}] { }]"
puts $report "Wires: $rc_file, $segments RC segments a wire, no vias, no coupling"
puts $report "Derate: late $derate on cells and wires; ideal clock with a 30 ps slew"
puts $report "Driver input: $port_driver at a port; load: $load_cell input A, its output into 1 fF"
puts $report "Added delay: the worst edge at the load's output, against the same case with no wire"
puts $report ""
puts $report [format "%-8s %8s %8s" Layer "ohm/um" "fF/um"]
foreach layer $layers {
  lassign [dict get $rc $layer] ohms farads
  puts $report [format "%-8s %8.1f %8.4f" $layer [expr {$ohms * 1000}] $farads]
}

puts $report ""
puts $report "Longest connection, from a cell to the far side of its nearest group"
dict for {name level} $plan {
  puts $report [format "  %-5s plan: pitch %.1f x %.1f um, group %.1f x %.2f um: %.1f um" $name \
    [dict get $level pitch_x] [dict get $level pitch_y] [dict get $level group_width] \
    [dict get $level group_height] [dict get $reach $name]]
  if {[dict exists $built $name]} {
    puts $report "  $name as built: [dict get $built $name]"
  }
}

puts $report ""
puts $report "Added delay of one connection (ps), worst layer of M2 to M7"
puts $report [format "  %-10s %-34s %s" "Length" "x2 drivers" "every spare output"]
foreach length [lrange $lengths 1 end] {
  lassign [worst_over wire $length $long_drivers $wire_layers] long_delay long_where
  lassign [worst_over wire $length $drivers $wire_layers] all_delay all_where
  set names [lmap {name value} $reach { if {abs($value - $length) > 1e-9} continue; set name }]
  puts $report [format "  %-10s %-34s %s" "[format %.1f $length][expr {[llength $names] ? " $names" : ""}]" \
    [format "%.1f %s" $long_delay $long_where] [format "%.1f %s" $all_delay $all_where]]
}

puts $report ""
puts $report [format "Length that adds %.0f ps (um), by driver and layer" $floor_ps]
puts $report [format "  %-26s %s" Driver [join [lmap layer $layers {format %-8s $layer}] ""]]
foreach cell $drivers {
  foreach pin [pins_of $cell output] {
    set row [lmap layer $layers { format %-8.1f [floor_length $cell $pin $layer] }]
    puts $report [format "  %-26s %s" $cell/$pin [join $row ""]]
  }
}

dict for {name length} $reach {
  puts $report ""
  puts $report [format "Added delay at %.1f um (%s), by driver and layer (ps)" $length $name]
  puts $report [format "  %-26s %s" Driver [join [lmap layer $layers {format %-8s $layer}] ""]]
  foreach cell $drivers {
    foreach pin [pins_of $cell output] {
      set row [lmap layer $layers { format %-8.1f [dict get $added [list wire $cell $pin $length $layer]] }]
      puts $report [format "  %-26s %s" $cell/$pin [join $row ""]]
    }
  }
  lassign [worst_over insert $length $long_drivers $wire_layers] delay where
  puts $report [format "  A spare %s put into a net from an x2 driver, %.1f um each side: %.1f ps (%s)" \
    $insert_cell $length $delay $where]
  lassign [worst_over insert $length $drivers $wire_layers] delay where
  puts $report [format "  The same from any spare output: %.1f ps (%s)" $delay $where]
  foreach cell $leaf_buffers {
    puts $report [format "  A spare flop %.1f um from a leaf of %s with %d sinks on %s: %.1f ps at the sinks" \
      $length $cell $leaf_sinks $leaf_layer [dict get $added [list leaf $cell Y $length $leaf_layer]]]
  }
}

puts $report ""
dict for {name length} $reach {
  lassign [worst_over wire $length $long_drivers $wire_layers] delay where
  puts $report [format "RESULT %s: %.1f um, %.1f ps from an x2 spare (%s), setup target %.1f ps" \
    $name $length $delay $where [expr {max($floor_ps, $delay)}]]
}
close $report

puts [read [set channel [open $out_dir/report.txt]]]
close $channel
puts "spare wire: report in $out_dir/report.txt"
