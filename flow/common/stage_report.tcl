# Timing and size at the end of a stage

# Write setup and hold slack of every scene, the slew, load and fanout
# misses, the cell count and the area to STAGE_timing.rpt, and the worst
# paths of each scene to STAGE_paths.rpt.
proc stage_report {stage} {
  global build
  set report [open $build/${stage}_timing.rpt w]
  puts $report [format "%-12s %10s %12s %10s %12s" Scene "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach scene [get_scenes] {
    set name [$scene name]
    puts $report [format "%-12s %10.1f %12.1f %10.1f %12.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  puts $report ""
  puts $report "Slew misses: [sta::max_slew_violation_count]"
  puts $report "Capacitance misses: [sta::max_capacitance_violation_count]"
  puts $report "Fanout misses: [sta::max_fanout_violation_count]"

  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  puts $report "Cells: $cells, taps and fill aside"
  puts $report [format "SLVT cells: %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
  close $report
  report_design_area >> $build/${stage}_timing.rpt
  puts "Stage $stage:"
  puts [exec cat $build/${stage}_timing.rpt]

  set paths [open $build/${stage}_paths.rpt w]
  close $paths
  foreach scene [get_scenes] {
    report_checks -scenes [$scene name] -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $build/${stage}_paths.rpt
    report_checks -scenes [$scene name] -path_delay min -group_path_count 3 >> $build/${stage}_paths.rpt
  }
}
