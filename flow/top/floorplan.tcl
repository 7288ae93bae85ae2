# Top floorplan

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
source flow/common/kit.tcl
read_verilog $build/synth/$design.v
link_design $design
read_sdc constraints/qdec_top.func.sdc

source flow/top/geometry.tcl
puts "floorplan: tile $tile_width x $tile_height um, $east_links links on each side"
puts [format "floorplan: die %.0f x %.0f um, spine %.2f um, end columns %.2f um, edge margins %.2f um" \
    $die_width $die_height $spine $end_column $lower_y]

# Fit the core to whole sites and rows inside the edge margin
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_left [expr {ceil($edge / $site_width) * $site_width}]
set core_bottom [expr {ceil($edge / $row_height) * $row_height}]
set core_right [expr {$core_left + floor(($die_width - $edge - $core_left) / $site_width) * $site_width}]
set core_top [expr {$core_bottom + floor(($die_height - $edge - $core_bottom) / $row_height) * $row_height}]

# Make the die and rows
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [lmap value [list $core_left $core_bottom $core_right $core_top] {format %.3f $value}]
source $platform/openRoad/make_tracks.tcl

# Keep the rows in the spine only
# Standard cells belong in the spine, so rows beside the tiles, in the
# channels and in the end columns beyond the spine are removed.
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom * $dbu || [$box yMax] > $spine_top * $dbu} {
        odb::dbRow_destroy $row
    }
}
puts "floorplan: [llength [[ord::get_db_block] getRows]] rows in the spine"

write_db $build/floorplan.odb
