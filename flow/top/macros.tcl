# Tile and SRAM placement

source flow/top/settings.tcl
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
    place_block [lindex $tiles [expr {7 - $column}]] $x $lower_y R180
}

# Place the history SRAM at the west end of the spine
# Its pins are on the west side of the upright view, so it is mirrored to
# face them east, toward the ingress and loader.
lassign [only_instance fakeram_256x64] name width height
set x [on_grid [expr {$end_column - $sram_gap - $width}]]
set y [on_grid [expr {$spine_middle - $height / 2}]]
place_block $name $x $y MY

# Place the flips SRAM at the east end of the spine, pins west
lassign [only_instance fakeram_256x128] name width height
set x [on_grid [expr {$die_width - $end_column + $sram_gap}]]
set y [on_grid [expr {$spine_middle - $height / 2}]]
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
