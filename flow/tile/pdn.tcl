# Tile power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the M6 strap pattern from the monitor's supply pins, which stand on M6
# inside its keep-out, so that the straps run straight into them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set monitor [$block findInst $monitor_instance]
set monitor_box [$monitor getBBox]
foreach net {VDD VSS} {
  set pin [lindex [[[$monitor getMaster] findMTerm $net] getMPins] 0]
  set pin_box [lindex [$pin getGeometry] 0]
  set monitor_pin_low($net) [expr {[$monitor_box yMin] + [$pin_box yMin]}]
  set monitor_pin_high($net) [expr {[$monitor_box yMin] + [$pin_box yMax]}]
}
set m6_strap_width [expr {double($monitor_pin_high(VSS) - $monitor_pin_low(VSS)) / $dbu}]
set m6_strap_spacing [expr {double($monitor_pin_low(VDD) - $monitor_pin_high(VSS)) / $dbu}]
set vss_centre [expr {($monitor_pin_low(VSS) + $monitor_pin_high(VSS)) / 2.0 - [$core yMin]}]
set m6_strap_offset [expr {fmod($vss_centre / $dbu, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Close the gap that the grid leaves at the monitor's edge. Each strap that
# lines up with a supply pin is run on into the pin.
set m6 [[ord::get_db_tech] findLayer M6]
foreach net {VDD VSS} {
  set strap_end {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $m6 || [$box yMin] != $monitor_pin_low($net) || [$box xMax] > [$monitor_box xMin]} {
        continue
      }
      if {$strap_end eq "" || [$box xMax] > [lindex $strap_end 1]} {
        set strap_end [list $wire [$box xMax]]
      }
    }
  }
  if {$strap_end eq ""} {
    error "no M6 strap of $net lines up with the monitor's supply pin"
  }
  lassign $strap_end wire x
  odb::dbSBox_create $wire $m6 $x $monitor_pin_low($net) [expr {[$monitor_box xMin] + $dbu / 2}] \
    $monitor_pin_high($net) STRIPE
}
