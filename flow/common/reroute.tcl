# Routes again after a change on a routed layout

# Nets on the pins of a cell, supplies aside
proc cell_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Legalize, route again the given nets and those of every cell that moved,
# and extract. Extracted wires must be dropped before pins change, since
# the timer does not take wires that miss a pin.
proc reroute {nets} {
  global platform
  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places $inst [$inst getLocation]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $places $inst] && [dict get $places $inst] ne [$inst getLocation]} {
      lappend nets {*}[cell_nets $inst]
    }
  }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  extract_timing
}

# Extract the wires and time on them. The timer takes extracted wires
# only from a parasitics file.
proc extract_timing {} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/extracted.spef
  read_spef $build/extracted.spef
}
