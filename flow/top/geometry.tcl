# Top floorplan geometry

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# Measure the tile and its east edge
set tile [$db findMaster qdec_tile]
if {$tile eq "NULL"} {
    error "no abstract of qdec_tile is loaded"
}
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set east_links 0
foreach term [$tile getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [[$term getBBox] xMax] == [$tile getWidth]} {
        incr east_links
    }
}

# Size the end columns for the wrap links
# Each wrap link runs on M5 or M7 beside the tile rows and may fill at most
# link_share of those tracks, the rest going to straps, vias and detours.
set tracks_per_um 0.0
foreach layer {M5 M7} {
    set pitch [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set link_column [expr {$east_links / ($link_share * $tracks_per_um)}]

# Make room for the end SRAMs
set sram_width 0.0
foreach sram {fakeram_256x64 fakeram_256x128} {
    set sram_width [expr {max($sram_width, [[$db findMaster $sram] getWidth] / double($dbu))}]
}
set end_least [expr {max($link_column, $sram_gap + $sram_width + $edge)}]

# Size the die on the bump pitch
# The die is a whole number of bump pitches each way, so the outer bump rows
# sit half a pitch inside every edge. Spare width goes to the end columns.
# Spare height is split between the north and south edges, so that the
# spine and the wrap links across it stay as short as the tiles allow.
set rows_width [expr {4 * $tile_width + 3 * $channel}]
set die_width [expr {ceil(($rows_width + 2 * $end_least) / $bump_pitch) * $bump_pitch}]
set die_height [expr {ceil((2 * $tile_height + $spine_least + 2 * $edge) / $bump_pitch) * $bump_pitch}]
set end_column [expr {($die_width - $rows_width) / 2}]

# Snap a place to the grid of the M4 and M6 tracks
proc on_grid {value} {
    expr {round($value / $::macro_grid) * $::macro_grid}
}

# Stack the tile rows and the spine
set margin [expr {($die_height - 2 * $tile_height - $spine_least) / 2}]
set lower_y [on_grid $margin]
set upper_y [on_grid [expr {$die_height - $margin - $tile_height}]]
set spine_bottom [expr {$lower_y + $tile_height}]
set spine_top $upper_y
set spine [expr {$spine_top - $spine_bottom}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
