# Tile and SRAM placement

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/floorplan.odb
source flow/top/geometry.tcl

# Find the one instance of a master, with its size
proc only_instance {master} {
    set found [get_cells -filter "ref_name == $master"]
    if {[llength $found] != 1} {
        error "expected one instance of $master, found [llength $found]"
    }
    set inst [[ord::get_db_block] findInst [get_full_name $found]]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    return [list [$inst getName] $width $height]
}

# Fix a macro with its lower left corner at x, y
# The tiles stand outside the core, which holds the spine rows only, so the
# database is set directly rather than through the macro placer.
proc place_block {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-40s %-5s %8.3f %8.3f %8.3f %8.3f" $name $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Move a turned tile's corner onto the tracks of one layer
# A tile turned by 180 degrees mirrors its pins in both directions, and its
# width and height are not whole numbers of pitches, so its pins miss the
# top's tracks. The corner is moved down or west by less than a pitch,
# away from the spine, until the pins of the layer lie on them.
proc turned_corner {master layer axis nominal} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
        set size [$master getWidth]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set size [$master getHeight]
    }
    set centre ""
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {$centre eq "" && [[$box getTechLayer] getName] eq $layer && [$term getSigType] eq "SIGNAL"} {
                    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    set corner [expr {round($nominal * $dbu)}]
    set miss [expr {($corner + $size - $centre - $origin) % $step}]
    expr {($corner - $miss) / double($dbu)}
}

# Place the tiles
# The upper row holds tiles 0 to 3 from west to east, upright. The lower row
# holds tiles 4 to 7 from east to west, turned by 180 degrees, so that every
# tile faces the spine and each row end joins a tile to the next in the ring.
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == qdec_tile"] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
}
for {set column 0} {$column < 4} {incr column} {
    set x [on_grid [expr {$end_column + $column * ($tile_width + $channel)}]]
    place_block [lindex $tiles $column] $x $upper_y R0
    set turned_x [turned_corner $tile M5 x $x]
    set turned_y [turned_corner $tile M6 y $lower_y]
    place_block [lindex $tiles [expr {7 - $column}]] $turned_x $turned_y R180
}

# Add M4 tracks through the turned tiles' M4 pins
# M4 and M6 tracks have different offsets, so a tile turned by 180 degrees
# cannot have the pins of both on the top's tracks. Its M6 pins are put on
# track above, and its M4 pins lie 8 nm off the M4 tracks, where the
# tile's blockage beside each pin leaves no access. A second set of M4
# tracks runs through them, over the height of those pins only, because
# the router finds no access to an SRAM pin that such tracks cross.
set block [ord::get_db_block]
set grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$grid getGridPatternY 0] origin count step
set turned [$block findInst [lindex $tiles 7]]
set turned_top [expr {[lindex [$turned getLocation] 1] + [$tile getHeight]}]
set pin_low ""
set pin_high ""
foreach term [$tile getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4"} {
                set y [expr {$turned_top - ([$box yMin] + [$box yMax]) / 2}]
                if {$pin_low eq "" || $y < $pin_low} {
                    set pin_low $y
                }
                if {$pin_high eq "" || $y > $pin_high} {
                    set pin_high $y
                }
            }
        }
    }
}
set band_top [expr {$pin_high / double($dbu)}]
if {($pin_low - $origin) % $step != 0} {
    set lines [expr {($pin_high - $pin_low) / $step + 1}]
    $grid addGridPatternY $pin_low $lines $step
    puts [format "macros: M4 tracks added from %.3f to %.3f um" [expr {$pin_low / double($dbu)}] $band_top]
}

# Place the history SRAM at the west end of the spine
# Its pins are on the west side of the upright view, so it is mirrored to
# face them east, toward the ingress and loader.
lassign [only_instance fakeram_256x64] name width height
set x [on_grid [expr {$end_column - $sram_gap - $width}]]
set y [on_grid [expr {$spine_middle - $height / 2}]]
place_block $name $x $y MY

# Place the flips SRAM at the east end of the spine, pins west
# It is taller than the spine, so it stands just above the added M4 tracks
# where centring it would put its lowest pins among them.
lassign [only_instance fakeram_256x128] name width height
set x [on_grid [expr {$die_width - $end_column + $sram_gap}]]
set y [on_grid [expr {$spine_middle - $height / 2}]]
if {$y < $band_top + $halo_y} {
    set y [expr {ceil(($band_top + $halo_y) / $macro_grid) * $macro_grid}]
}
place_block $name $x $y R0

# Place the blossom table at the middle of the spine
# It stands just east of the centre line with its pins west, so that the
# controller around the centre reaches it without crossing it.
lassign [only_instance fakeram7_128x64] name width height
set x [on_grid [expr {$die_width / 2 + $table_offset}]]
set y [on_grid [expr {$spine_middle - $height / 2}]]
place_block $name $x $y R0

# Cut the spine rows around the macros and add taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

write_db $build/macros.odb
