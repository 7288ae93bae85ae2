# Clocks and endpoints of a stage

# Spare flops stand on no clock net until a change uses them, so they are
# the only registers that may lack a clock. This stands in for the
# router's own clock checks, which count the spares.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0 && ![string match spare_* [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] registers without a clock, first [lindex $unclocked 0]"
}
if {![check_setup -verbose -unconstrained_endpoints -loops]} {
  error "the constraints leave endpoints untimed"
}
puts "check clocks: every register but the spares has a clock, every endpoint is timed"
