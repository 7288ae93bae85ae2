# Tile power at the requirements' peak activity

read_db $::env(PEAK_ODB)
foreach lib $::env(PEAK_LIBS) {
  read_liberty $lib
}
read_spef $::env(PEAK_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PEAK_PORTS_SDC)

# Set the activity of every pin and port that an array names
proc annotate {table} {
  upvar $table activity
  set count 0
  foreach {objects option} [list [get_pins -hierarchical *] -pins [all_inputs] -input_ports] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity $option $object -density $density -duty $duty
        incr count
      }
    }
  }
  return $count
}

# Report the sign-off run's activity first, which must give its power
source $::env(PEAK_ACTIVITY)
puts "PEAK measured activity on [annotate measured_activity] of [array size measured_activity] pins"
report_power -digits 6

# Raise the state registers, their gated clocks and their fan-out
puts "PEAK peak activity on [annotate peak_activity] of [array size peak_activity] pins, iteration of $peak_cycles cycles"
report_power -digits 6
