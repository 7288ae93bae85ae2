# Scan chain order by clock tree

set block [ord::get_db_block]

# Find the pin that drives a net, or NULL
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Walk a chain back from its scan_out port. Return the net that feeds the
# first flop's SI, the pin that reads the last flop's QN with the number of
# inverters before it that stay behind, and the flops in chain order, each
# with the pin that its new link connects and the number of inverters
# from there to its SI.
#
# A link moves with its flop from the first cell that reads only that
# link, so repair buffers of the old link stay in use and nothing is
# deleted. Cells that other logic also reads stay where they are. The
# same holds for the pin that reads the last flop, which is taken as near
# scan_out as other logic allows.
proc chain_walk {chain} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tail $port
  set tail_inverters 0
  set own_path 1
  set flops {}
  set feed ""
  set feed_inverters 0
  set shared_inverters 0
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
      if {[llength $flops] > 0} {
        if {($feed_inverters + $shared_inverters) % 2} {
          error "scan chain $chain: the link into [[lindex $flops end 0] getName] inverts"
        }
        lset flops end 1 $feed
        lset flops end 2 $feed_inverters
      }
      set feed [$inst findITerm SI]
      lappend flops [list $inst $feed 0]
      set feed_inverters 0
      set shared_inverters 0
      set own_path 1
      set net [$feed getNet]
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      error "scan chain $chain: [$inst getName] ($master) on the chain"
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set own_path [expr {$own_path && $loads == 1}]
    set inverting [string match *INV* $master]
    if {[llength $flops] == 0} {
      if {$own_path} {
        set tail $input
      } else {
        incr tail_inverters $inverting
      }
    } elseif {$own_path} {
      set feed $input
      incr feed_inverters $inverting
    } else {
      incr shared_inverters $inverting
    }
    set net [$input getNet]
  }

  # Keep the first flop's input path at the port
  if {($feed_inverters + $shared_inverters) % 2} {
    error "scan chain $chain: the link from scan_in\[$chain\] inverts"
  }
  set head [[lindex $flops end 1] getNet]
  return [list $head $tail $tail_inverters [lreverse $flops]]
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
    lappend result [list [expr {$x / $count}] [expr {$y / $count}] $ordered]
  }
  return $result
}

# List the clock nets from the port down to a leaf
proc clock_path {net} {
  global clock_paths
  set name [$net getName]
  if {[info exists clock_paths($name)]} {
    return $clock_paths($name)
  }
  set path [list $name]
  set current $net
  while {[llength [$current getBTerms]] == 0} {
    set driver [net_driver $current]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set current [$input getNet]
    set path [linsert $path 0 [$current getName]]
  }
  set clock_paths($name) $path
  return $path
}

# Sum the places of the units below a clock net
proc subtree_place {node} {
  global tree_children tree_units tree_place
  set x 0.0
  set y 0.0
  set count 0
  foreach unit $tree_units($node) {
    set x [expr {$x + [lindex $unit 0]}]
    set y [expr {$y + [lindex $unit 1]}]
    incr count
  }
  foreach child $tree_children($node) {
    lassign [subtree_place $child] child_x child_y child_count
    set x [expr {$x + $child_x}]
    set y [expr {$y + $child_y}]
    incr count $child_count
  }
  set tree_place($node) [list [expr {$x / $count}] [expr {$y / $count}]]
  return [list $x $y $count]
}

# Visit the units and subtrees of a clock net, always the nearest next.
# A subtree is finished before the next one starts.
proc tree_visit {node} {
  global tree_children tree_units tree_place tree_point tree_order
  set items {}
  foreach unit $tree_units($node) {
    lappend items [list [lindex $unit 0] [lindex $unit 1] unit $unit]
  }
  foreach child $tree_children($node) {
    lappend items [list {*}$tree_place($child) node $child]
  }
  while {[llength $items] > 0} {
    lassign $tree_point x y
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] item_x item_y kind content
    set items [lreplace $items $best $best]
    if {$kind eq "node"} {
      tree_visit $content
    } else {
      lappend tree_order {*}[lindex $content 2]
      set tree_point [[lindex $content 2 end] getLocation]
    }
  }
}

# Order the units of a chain by the clock tree, from the flop nearest the
# scan input. Two flops linked across leaves keep the clock paths below
# their last common buffer apart, and the derates and hold uncertainty
# there take more than the scan flop's clock-to-QN, so hold repair would
# buffer the link. Under one leaf or sibling leaves it mostly meets hold.
proc tree_order {units start} {
  global tree_children tree_units tree_place tree_point tree_order
  array unset tree_children
  array unset tree_units
  array unset tree_place
  set root ""
  foreach unit $units {
    set path [clock_path [[[lindex $unit 2 0] findITerm CLK] getNet]]
    if {$root eq ""} {
      set root [lindex $path 0]
    } elseif {[lindex $path 0] ne $root} {
      error "scan chain with flops of [lindex $path 0] and $root"
    }
    foreach node $path {
      if {![info exists tree_children($node)]} {
        set tree_children($node) {}
        set tree_units($node) {}
      }
    }
    for {set level 1} {$level < [llength $path]} {incr level} {
      set parent [lindex $path [expr {$level - 1}]]
      set child [lindex $path $level]
      if {$child ni $tree_children($parent)} {
        lappend tree_children($parent) $child
      }
    }
    lappend tree_units([lindex $path end]) $unit
  }
  subtree_place $root
  set tree_point $start
  set tree_order {}
  tree_visit $root
  return $tree_order
}

# Put an inverter on the way to a pin, next to a flop
proc relink_inverter {prefix net pin flop} {
  global block
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  set name "${prefix}_$index"
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block "${name}_output"]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $output
  lassign [$flop getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  $pin disconnect
  $pin connect $output
}

# Link the flops in the new order. Where a link that moves with its flop
# inverts, or the old output path inverted on cells that stay behind, an
# inverter keeps the link and scan_out in step with scan_in.
proc chain_relink {chain head tail tail_inverters ordered feeds} {
  foreach flop $ordered {
    lassign [dict get $feeds $flop] pin inverters
    $pin disconnect
  }
  set previous $head
  set added 0
  foreach flop $ordered {
    lassign [dict get $feeds $flop] pin inverters
    if {$inverters % 2} {
      relink_inverter "scan_link_inverter_$chain" $previous $pin $flop
      incr added
    } else {
      $pin connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  if {$tail_inverters % 2} {
    relink_inverter "scan_out_inverter_$chain" $previous $tail [lindex $ordered end]
    incr added
  } else {
    $tail connect $previous
  }
  return $added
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

# Relink every chain, keeping its flops and ports from the stitch
if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  lappend chains [expr {$scan_first_chain + $chain}]
}
lappend chains $scan_ring_chain

foreach chain $chains {
  lassign [chain_walk $chain] head tail tail_inverters links
  set flops {}
  set feeds {}
  foreach link $links {
    lassign $link flop pin inverters
    lappend flops $flop
    dict set feeds $flop [list $pin $inverters]
  }
  set before [leaf_changes $flops]
  set start [[lindex $flops 0] getLocation]
  set driver [net_driver $head]
  if {$driver ne "NULL"} {
    set start [[$driver getInst] getLocation]
  }
  set ordered [tree_order [chain_units $flops] $start]
  if {[llength $ordered] != [llength $flops]} {
    error "scan chain $chain: [llength $ordered] flops ordered of [llength $flops]"
  }
  if {[regexp {sync\.sample} [[lindex $ordered end] getName]]} {
    error "scan chain $chain ends on [[lindex $ordered end] getName]"
  }
  set added [chain_relink $chain $head $tail $tail_inverters $ordered $feeds]
  puts "Scan chain $chain: [llength $ordered] flops, leaf changes $before before and [leaf_changes $ordered] after, $added inverters added"
}
