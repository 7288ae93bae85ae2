# Scan chain order by clock leaf

# Each chain keeps its flops, ports and lanes from the stitch at global
# placement. Within a chain, the flops of one clock leaf are linked one
# after another, so that a scan link starts and ends under one leaf buffer.
# A link between two leaves keeps the clock paths below their common
# buffer apart, and derates and uncertainty there leave less hold than
# the flop's own clock-to-output gives.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_width [expr {$scan_lane_width * $dbu}]

# Find the cell that drives a net, or NULL
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Walk a chain back from its scan_out port. Return the net that feeds the
# first flop's SI, the pin that reads the last flop's QN, the flops in
# chain order, and the buffers that repair put between the links.
proc chain_walk {chain} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tail $port
  set flops {}
  set buffers {}
  while 1 {
    if {[llength [$net getBTerms]] > 0 && [lindex [$net getBTerms] 0] ne $port} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan chain $chain: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops $inst
      set head [[$inst findITerm SI] getNet]
      set net $head
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      error "scan chain $chain: [$inst getName] ($master) on the chain"
    }
    if {[llength $flops] == 0} {
      set tail $input
    } else {
      lappend buffers $inst
    }
    set net [$input getNet]
  }
  return [list $head $tail [lreverse $flops] $buffers]
}

# Split a chain into units that stay whole. The stages of one synchronizer
# bit stay together in stage order.
proc chain_units {flops} {
  set units {}
  set keys {}
  foreach flop $flops {
    set key [$flop getName]
    set stage 0
    if {[regexp {^(.*sync)\.(sample|settle|q)(\[\d+\])?\$} $key -> prefix register bit]} {
      set key "$prefix$bit"
      set stage [lsearch {sample settle q} $register]
    }
    if {![dict exists $units $key]} {
      lappend keys $key
    }
    dict lappend units $key [list $stage $flop]
  }
  set result {}
  foreach key $keys {
    set ordered {}
    set x 0.0
    set y 0.0
    foreach entry [lsort -integer -index 0 [dict get $units $key]] {
      set flop [lindex $entry 1]
      lassign [$flop getLocation] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
      lappend ordered $flop
    }
    set count [llength $ordered]
    set leaf [[[lindex $ordered 0] findITerm CLK] getNet]
    lappend result [list [expr {$x / $count}] [expr {$y / $count}] $ordered [$leaf getName]]
  }
  return $result
}

# Gather units by clock leaf, and place each leaf at the mean of its units
proc leaf_groups {units} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set result {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach unit $members {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set count [llength $members]
    lappend result [list [expr {$x / $count}] [expr {$y / $count}] $members $leaf]
  }
  return $result
}

# Order leaves along vertical lanes, alternately up and down, as the
# stitch does, and the units of each leaf in the direction of its lane
proc leaf_order {groups} {
  global lane_width
  set xs [lmap group $groups { lindex $group 0 }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set lanes [expr {2 * max(1, int(ceil(($high - $low) / (2.0 * $lane_width))))}]
  set step [expr {($high - $low) / $lanes + 1}]
  set ordered {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    foreach group $groups {
      if {int(([lindex $group 0] - $low) / $step) == $lane} {
        lappend members $group
      }
    }
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach group [lsort -real $direction -index 1 $members] {
      foreach unit [lsort -real $direction -index 1 [lindex $group 2]] {
        lappend ordered {*}[lindex $unit 2]
      }
    }
  }
  return $ordered
}

# Link the flops in the new order, and remove repair buffers that fed
# only the old links
proc chain_relink {chain head tail flops buffers} {
  global block
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  set removed 0
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# Count the links whose two flops sit under different clock leaves
proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  lappend chains [expr {$scan_first_chain + $chain}]
}
lappend chains $scan_ring_chain

foreach chain $chains {
  lassign [chain_walk $chain] head tail flops buffers
  set before [leaf_changes $flops]
  set ordered [leaf_order [leaf_groups [chain_units $flops]]]
  if {[llength $ordered] != [llength $flops]} {
    error "scan chain $chain: [llength $ordered] flops ordered of [llength $flops]"
  }
  if {[regexp {sync\.sample} [[lindex $ordered end] getName]]} {
    error "scan chain $chain ends on [[lindex $ordered end] getName]"
  }
  set removed [chain_relink $chain $head $tail $ordered $buffers]
  puts "Scan chain $chain: [llength $ordered] flops, leaf changes $before before and [leaf_changes $ordered] after, $removed link buffers removed"
}
