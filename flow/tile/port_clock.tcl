# Clock insertion at the tile's port registers

source flow/tile/settings.tcl
source tools/pnr_hooks.tcl
read_db $build/final.odb

# Load the slow corner alone, where the top balances its tree
foreach lib $::env(FLOW_LIBS_SS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/qdec_tile.view.sdc
read_spef $build/final.spef
source flow/common/check_clocks.tcl

# Collect the clock pins of the registers behind bc_* and ahead of rd_*,
# which meet the spine's registers at the top
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {get_property $pin instance} cell] || $cell eq ""} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  dict values $found
}
set registers [concat \
  [register_clock_pins [get_fanout -from [get_ports bc_*] -endpoints_only]] \
  [register_clock_pins [get_fanin -to [get_ports rd_*] -startpoints_only]]]

# Write the insertion from the clock port, midway between early and late,
# for a range of clock slews at the port, since the top's tree drives the
# pin with a slew of its own
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set out [open $build/port_clock.txt w]
puts $out "registers [llength $registers]"
foreach slew {0 10 20 30 40 60} {
  set_input_transition $slew [get_ports core_clk]
  set pin_arrival [arrival [get_ports core_clk]]
  set times [lmap pin $registers { expr {[arrival $pin] - $pin_arrival} }]
  puts $out [format "insertion_min_%d %.2f" $slew [tcl::mathfunc::min {*}$times]]
  puts $out [format "insertion_mean_%d %.2f" $slew [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts $out [format "insertion_max_%d %.2f" $slew [tcl::mathfunc::max {*}$times]]
}
close $out
puts "port clock: [exec cat $build/port_clock.txt]"
