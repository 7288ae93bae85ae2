# Monitor placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set monitor [$block findInst $monitor_instance]
set monitor_master [$monitor getMaster]
set core [$block getCoreArea]

# Find the local position of the clock pin, on M3
set clock_pin [lindex [[$monitor_master findMTerm clk] getMPins] 0]
set clock_box [lindex [$clock_pin getGeometry] 0]
set clock_layer [$clock_box getTechLayer]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]

# Put the monitor in the south-east corner of the core, its pins facing north
# and on their layer's tracks, so that the router reaches them straight.
set tracks [[$block findTrackGrid $clock_layer] getGridX]
set right [expr {[$core xMax] - [$monitor_master getWidth]}]
set x 0
foreach track $tracks {
  if {$track - $clock_x <= $right} {
    set x [expr {$track - $clock_x}]
  }
}
set y [$core yMin]
place_macro -macro_name $monitor_instance -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -orientation $monitor_orientation -exact
$monitor setPlacementStatus FIRM
