# Port registers onto leaves near their common arrival

# The registers on either side of the tile boundary's bc_* and rd_* ports
# (port_pins, the names of their clock pins) sit on leaves whose arrivals
# spread by up to 20 ps, while the port register skew target is 15 ps
# across the boundary. Each of them that arrives outside a window around
# their median moves to the nearest leaf whose registers arrive inside it.
# Leaves and moved registers are those of one ungated tree, whose leaf nets
# match port_leaf_pattern, so every register keeps its clock gating. Moves
# are bounded in distance and in number per leaf, since each adds wire and
# load to a leaf. The caller's
# port_leaf_refresh brings the timing up to date after a pass, given the
# nets that changed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mean of the early and late core_clk rise at a pin at the slow corner
proc leaf_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Return the leaf nets of the tree with their driver's place and their
# registers' mean arrival
proc leaf_table {} {
  global block
  set table {}
  foreach net [$block getNets] {
    if {![string match $::port_leaf_pattern [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set times {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
        set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
          set time [leaf_arrival $pin]
          if {$time ne ""} {
            lappend times $time
          }
        }
      }
    }
    if {[llength $times] == 0} continue
    dict set table [$net getName] [list $x $y [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $table
}

# Spread of the port registers' arrivals, and their median
proc port_spread {pins} {
  set times [lsort -real [lmap name $pins { leaf_arrival [get_pins $name] }]]
  list [lindex $times 0] [lindex $times [expr {[llength $times] / 2}]] [lindex $times end]
}

# Move the outliers toward the first median, one pass at a time, and keep
# a pass only if it narrows the spread
set window $port_leaf_window
set reach [expr {round($port_leaf_reach * $dbu)}]
lassign [port_spread $port_pins] early median late
set target $median
set spread [expr {$late - $early}]
puts [format "port leaves: %d registers from %.1f to %.1f ps, median %.1f" [llength $port_pins] $early $late $median]
for {set pass 1} {$pass <= $port_leaf_passes} {incr pass} {
  start_trial
  set leaves [leaf_table]
  set added {}
  set moved 0
  set changed {}
  set times [lmap name $port_pins { leaf_arrival [get_pins $name] }]

  # Leave extracted wires before the pins change, since they would not
  # match the new pins
  estimate_parasitics -placement
  foreach name $port_pins time $times {
    if {abs($time - $target) <= $window} continue
    set iterm [$block findITerm $name]
    set old [$iterm getNet]
    if {![string match $::port_leaf_pattern [$old getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance $reach
    dict for {leaf entry} $leaves {
      lassign $entry leaf_x leaf_y leaf_time
      if {$leaf eq [$old getName] || abs($leaf_time - $target) > $window / 2.0} continue
      if {[dict exists $added $leaf] && [dict get $added $leaf] >= $port_leaf_loads} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [$block findNet $best]
    lappend changed $old [$block findNet $best]
    dict incr added $best
    incr moved
  }
  port_leaf_refresh $changed
  lassign [port_spread $port_pins] early median late
  if {$moved == 0 || $late - $early >= $spread - 0.5} {
    undo_trial
    puts [format "port leaves: pass %d moves %d registers, %.1f to %.1f ps, and is undone" $pass $moved $early $late]
    break
  }
  keep_trial
  set spread [expr {$late - $early}]
  puts [format "port leaves: pass %d moves %d registers, %.1f to %.1f ps" $pass $moved $early $late]
}
