# Plain hand-off constraints

set design $::env(HANDOFF_DESIGN)
set mode_sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
puts "handoff sdc: $design, [file tail $mode_sdc], $corner corner"

# Read the routed layout with this corner's libraries alone
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Resolve the reference pins as sign-off does, by sourcing the flow's
# constraints once the tree is built, and take each clock's pin from the
# helper's own record of what it gave the constraints
set ::clock_tree_built 1
source $mode_sdc
set_cmd_units -time ps
set references {}
set arrivals {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[dict exists $references $clock]} {
    error "handoff sdc: $clock was given two reference pins"
  }
  dict set references $clock $pin

  # Report the pin's arrival midway between early and late
  set reference [get_pins $pin]
  dict set arrivals $clock [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2.0}]
  puts [format "handoff sdc: %s reference %s, arrival %.1f ps" $clock $pin [dict get $arrivals $clock]]
}
foreach clock [all_clocks] {
  if {![dict exists $references [get_name $clock]]} {
    error "handoff sdc: [get_name $clock] has no reference pin; is the clock tree built?"
  }
}

# Replay the constraints in a plain interpreter, where every object query
# stays a query and every constraint becomes one line of the output
set replay [interp create]
proc expand_query {command args} {
  lmap object [$command {*}$args] { get_full_name $object }
}
interp alias $replay expand_query {} expand_query
$replay eval [list set references $references]
$replay eval [list set helper_name sdc.tcl]
$replay eval {
  set lines {}
  set handles {}
  set last_line {}
  set propagated 0

  # Keep each query as the text that asks for it. A filter names the
  # attribute values of OpenSTA (direction == output), which other timers
  # spell otherwise, so a filtered query is written out as the names it
  # matches on this layout.
  proc query {command args} {
    global handles
    if {"-filter" in $args} {
      set args [list [join [expand_query $command {*}$args]]]
    }
    set handle "@[dict size $handles]"
    dict set handles $handle [list $command $args]
    return $handle
  }
  foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells get_lib_pins
                   all_inputs all_outputs all_clocks all_registers} {
    interp alias {} $command {} query $command
  }

  # Give each clock its resolved pin, and propagate the clocks there
  proc at_mean_arrival {clock} {
    global references propagated
    if {!$propagated} {
      set propagated 1
      emit_line [list {# Time every clock through the built tree}] \
        "set_propagated_clock [render [lmap name [dict keys $references] { query get_clocks $name }]]"
    }
    list -clock $clock -reference_pin [query get_pins [dict get $references $clock]]
  }
  proc mean_clock_arrival {args} {
    error "mean_clock_arrival has no plain form; use at_mean_arrival"
  }

  # Skip the helper, and read the flow's own files as they are
  rename source real_source
  proc source {file} {
    global helper_name
    if {[file tail $file] eq $helper_name} return
    uplevel 1 [list real_source $file]
  }

  proc quote {word} {
    if {$word ne "" && [string is double -strict $word]} {
      return $word
    }
    if {[regexp {^[-A-Za-z0-9_./*:]+$} $word]} {
      return $word
    }
    return "{$word}"
  }

  # Write a query, or several of one kind as one query
  proc render {word} {
    global handles
    set items [expr {[catch {llength $word}] ? {} : $word}]
    if {![llength $items] || [lsearch -not -regexp $items {^@[0-9]+$}] >= 0} {
      return [quote $word]
    }
    set kinds [lsort -unique [lmap item $items { lindex [dict get $handles $item] 0 }]]
    set simple [expr {[llength $kinds] == 1 && [lsearch -not -exact [lmap item $items {
      expr {[llength [lindex [dict get $handles $item] 1]] == 1 && ![string match -* [lindex [dict get $handles $item] 1 0]]}
    }] 1] < 0}]
    if {$simple} {
      set patterns [concat {*}[lmap item $items { lindex [dict get $handles $item] 1 0 }]]
      return "\[[lindex $kinds 0] [quote $patterns]\]"
    }
    set parts {}
    foreach item $items {
      lassign [dict get $handles $item] command arguments
      lappend parts "\[[join [concat $command [lmap argument $arguments { quote $argument }]]]\]"
    }
    if {[llength $parts] == 1} {
      return [lindex $parts 0]
    }
    return "\[concat [join $parts]\]"
  }

  # The comments above a constraint in its own file, back to the last
  # constraint written from that file or to the end of a block
  proc comments_above {file line} {
    global last_line source_text
    if {![info exists source_text($file)]} {
      set stream [open $file]
      set source_text($file) [split [read $stream] \n]
      close $stream
    }
    set text $source_text($file)
    set stop [expr {[dict exists $last_line $file] ? [dict get $last_line $file] : 0}]
    set found {}
    for {set at [expr {$line - 1}]} {$at > $stop} {incr at -1} {
      set content [string trim [lindex $text $at-1]]
      if {[string match #* $content] || $content eq ""} {
        set found [linsert $found 0 $content]
      } elseif {[regexp {^(if|foreach|for|set|lappend) } $content]} {
        continue
      } else {
        break
      }
    }
    dict set last_line $file $line
    while {[llength $found] && [lindex $found 0] eq ""} {
      set found [lrange $found 1 end]
    }
    return $found
  }

  proc emit_line {comments text} {
    global lines
    if {[llength $comments]} {
      lappend lines ""
      lappend lines {*}$comments
    }
    lappend lines $text
  }

  # Write every other command as a constraint line
  proc unknown {command args} {
    set comments {}
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
        set comments [comments_above [dict get $frame file] [dict get $frame line]]
        break
      }
    }
    emit_line $comments [join [concat $command [lmap argument $args { render $argument }]]]
    return ""
  }
}
$replay eval [list source $mode_sdc]
set lines [$replay eval { set lines }]
interp delete $replay

# Write the file with its origin and the pins it rests on
set title [string trim [string range [lindex [split [exec cat $mode_sdc] \n] 0] 1 end]]
set stream [open $out.part w]
puts $stream "# $title, $corner corner"
puts $stream "# Written by scripts/handoff_sdc.tcl from $mode_sdc on the routed layout; do not edit."
puts $stream "# Port delays count from these register clock pins, the nearest to the mean"
puts $stream "# clock arrival at this corner, with their arrival midway between early and late:"
dict for {clock pin} $references {
  puts $stream [format "#   %s %s %.1f ps" $clock $pin [dict get $arrivals $clock]]
}
foreach line [lrange $lines 0 end] {
  puts $stream $line
}
close $stream
file rename -force $out.part $out
puts "handoff sdc: wrote $out"
