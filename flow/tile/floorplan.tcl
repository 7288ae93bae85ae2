# Tile floorplan

source flow/tile/settings.tcl
source flow/common/kit.tcl

read_verilog $build/synth/$design.v
link_design $design

# Sum the synthesized cell area apart from the monitor
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set monitor [$block findInst $monitor_instance]
set monitor_width [expr {double([[$monitor getMaster] getWidth]) / $dbu}]
set monitor_height [expr {double([[$monitor getMaster] getHeight]) / $dbu}]

# Size the core for the cells at the target utilization, plus the keep-out
set core_area [expr {$cell_area / $utilization + $monitor_width * $monitor_height}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$aspect * $core_height}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site [$tap_master getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
puts [format "Floorplan: cells %.1f um2 would take a core of %.2f x %.2f um at %.0f%%" \
  $cell_area $core_width $core_height [expr {100 * $utilization}]]
set rows $core_rows
set sites $core_sites
set used [expr {$cell_area / ($sites * $site_width * $rows * $row_height - $monitor_width * $monitor_height)}]
puts [format "Floorplan: core %.2f x %.2f um, %d rows of %d sites, cells %.1f%% beside the keep-out" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites [expr {100 * $used}]]

# Record the sizing for the floorplan check
set record [open $build/floorplan.json w]
puts $record [format {{"cell_area_um2": %.3f, "monitor_area_um2": %.3f, "utilization": %s, "aspect": %s, "rows": %d, "sites": %d}} \
  $cell_area [expr {$monitor_width * $monitor_height}] $utilization $aspect $rows $sites]
close $record

set core_right [expr {$core_margin + $sites * $site_width}]
set core_top [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site [$site getName] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/tile/monitor.tcl

# Cut the rows at the monitor and add well taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

source flow/tile/pdn.tcl
source flow/tile/pins.tcl
source flow/common/scan_swap.tcl

# Tie the new cells to the supplies
global_connect

write_db $build/floorplan.odb
