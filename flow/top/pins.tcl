# Top pin placement

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/macros.odb
source flow/top/geometry.tcl

# Keep every pin in the slot of the released abstract. The pin placer chose
# the slots once, from the edges, bands and bus orders of the pin plan, and
# would choose others for another netlist, which moves pins under the parent.
source flow/top/pin_slots.tcl

# Check that the slots name exactly the top's ports
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set supplies {VDD VSS}
set slotted [lsort [lmap slot $pin_slots {lindex $slot 0}]]
set missing {}
foreach port $ports {
    if {$port ni $slotted && $port ni $supplies} {
        lappend missing $port
    }
}
set unknown {}
foreach name $slotted {
    if {$name ni $ports} {
        lappend unknown $name
    }
}
if {[llength $missing] || [llength $unknown]} {
    error "pins: ports without a slot: [llength $missing] ([lrange $missing 0 9]), slots without a port: [llength $unknown] ([lrange $unknown 0 9])"
}

# Draw each pin on its edge
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set low [expr {$spine_bottom + $pin_guard}]
set high [expr {$spine_top - $pin_guard}]
set edges [dict create]
foreach slot $pin_slots {
    lassign $slot name layer edge x0 y0 x1 y1
    if {$edge in {left right} && ($layer ne $pin_layer || $y0 < $low || $y1 > $high)} {
        error [format "pins: %s from %.3f to %.3f um on %s lies outside the band %.3f to %.3f um on %s" $name $y0 $y1 $layer $low $high $pin_layer]
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set corners [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$corners
    $bpin setPlacementStatus FIRM
    dict incr edges $edge
}
puts "pins: [llength $pin_slots] placed, [join [lmap {edge count} $edges {list $count $edge}] {, }]"

write_db $build/pins.odb
