# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set monitor_box [[$block findInst $monitor_instance] getBBox]

# Read one table of the graph package, lowest index first
proc graph_table {text name} {
  if {![regexp "$name = \[\{\](\[^\}\]*)" $text -> body]} {
    error "qdec_graph_pkg has no table $name"
  }
  set values {}
  foreach {-> base digits} [regexp -all -inline {\d+'([dh])([0-9a-fA-F]+)} $body] {
    lappend values [expr {$base eq "h" ? "0x$digits" : [scan $digits %d]}]
  }
  return [lreverse $values]
}

# Look up the patch size and its vertex rows and forward edges
set file [open rtl/common/qdec_pkg.sv]
set text [read $file]
close $file
regexp {PATCH_ROWS = (\d+);} $text -> patch_rows
regexp {PATCH_COLS = (\d+);} $text -> patch_cols
set file [open rtl/common/qdec_graph_pkg.sv]
set text [read $file]
close $file
set size ${patch_rows}X$patch_cols
set vertex_row [graph_table $text VERTEX_ROW_$size]
set edge_v [graph_table $text EDGE_V_$size]
set edge_kind [graph_table $text EDGE_KIND_$size]
set forward_v {}
foreach v $edge_v kind $edge_kind {
  if {$kind == 2 || $kind == 3} {
    lappend forward_v $v
  }
}
set bands [expr {[tcl::mathfunc::max {*}$vertex_row] + 1}]

# Give each link signal a key that is the same at both ends of the link, and
# the patch row whose band it sits in. Grown values and speeds sit at their
# vertex's row, a tight flag at the row of the vertex it may absorb, pointer
# bits spread evenly over the bands, and tokens and pushed flips in the
# middle band.
set pointer_width [llength [get_ports west_ptr_out*]]
proc link_key {name} {
  global vertex_row forward_v bands pointer_width
  if {![regexp {^(west|east)_([a-z]+)_(in|out)(\[(\d+)\])?$} $name -> side signal direction -> bit]} {
    error "$name is no link port"
  }
  if {$bit eq ""} {
    set bit 0
  }
  set westward [expr {($side eq "west") == ($direction eq "out")}]
  switch $signal {
    grown { set vertex [expr {$bit / 8}] }
    speed { set vertex [expr {$bit / 2}] }
    cross { set vertex [lindex $forward_v $bit] }
    default { set vertex "" }
  }
  if {$vertex ne ""} {
    set band [lindex $vertex_row $vertex]
    set order [list 0 $vertex $signal $bit]
  } elseif {$signal eq "ptr"} {
    set band [expr {$bit * $bands / $pointer_width}]
    set order [list 1 $westward $bit]
  } else {
    set band [expr {$bands / 2}]
    set order [list 2 $signal $westward $bit]
  }
  return [list [list $signal $westward $bit] $band $order]
}

# Sort the link ports into the bands
foreach port [get_ports {west_* east_*}] {
  set name [get_full_name $port]
  lassign [link_key $name] key band order
  set side [lindex [split $name _] 0]
  dict set link_port $key $side $name
  dict set link_band $key $band
  dict set link_order $key $order
}

# Collect every pin_track_step-th track of a layer between two places along
# the edge, leaving out those that a supply strap of that layer covers
proc free_tracks {layer low high} {
  global block pin_track_step
  set layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set spacing [$layer getSpacing]
  set blocked {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend blocked [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
      }
    }
  }
  set tracks {}
  set index 0
  foreach place [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    if {$place < $low || $place > $high || [incr index] % $pin_track_step} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$place >= [lindex $range 0] && $place <= [lindex $range 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks [list $place [$layer getName]]
    }
  }
  return $tracks
}

# Place the link pins band by band, patch row 0 at the north, above the
# monitor's keep-out so that west and east use the same heights.
set guard [expr {int($pin_guard * $dbu)}]
set low [expr {[$monitor_box yMax] + $guard}]
set high [expr {[$core yMax] - $guard}]
set band_height [expr {double($high - $low) / $bands}]
for {set band 0} {$band < $bands} {incr band} {
  set top [expr {int($high - $band * $band_height)}]
  set bottom [expr {int($high - ($band + 1) * $band_height)}]
  set places {}
  foreach layer $link_layers {
    lappend places {*}[free_tracks $layer $bottom $top]
  }
  set places [lsort -integer -index 0 -decreasing $places]
  set keys {}
  dict for {key value} $link_band {
    if {$value == $band} {
      lappend keys [list [dict get $link_order $key] $key]
    }
  }
  set keys [lsort -dictionary -index 0 $keys]
  if {[llength $keys] > [llength $places]} {
    error "band $band holds [llength $keys] link pins and has [llength $places] places"
  }
  set index 0
  foreach entry $keys {
    set key [lindex $entry 1]
    lassign [lindex $places [expr {$index * [llength $places] / [llength $keys]}]] y layer
    incr index
    dict for {side name} [dict get $link_port $key] {
      set x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
      place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -force_to_die_boundary
    }
  }
}

# Place the spine-facing pins west to east in groups that follow the data:
# test and tile index, broadcast, the core clock in the middle, reduction,
# then the ring next to the monitor that it reads.
set groups [list \
  [get_ports {scan_* test_mode tile_id*}] \
  [get_ports {bc_* core_rst_n}] \
  [get_ports core_clk] \
  [get_ports rd_*] \
  [get_ports ring_*]]
set places {}
foreach track [free_tracks $spine_layer [expr {[$core xMin] + $guard}] [expr {[$monitor_box xMin] - $guard}]] {
  lappend places [lindex $track 0]
}
set spine_ports 0
foreach group $groups {
  incr spine_ports [llength $group]
}
if {$spine_ports > [llength $places]} {
  error "the spine-facing edge holds $spine_ports pins and has [llength $places] places"
}
set index 0
foreach group $groups {
  set names {}
  foreach port $group {
    lappend names [get_full_name $port]
  }
  foreach name [lsort -dictionary $names] {
    set x [lindex $places [expr {$index * [llength $places] / $spine_ports}]]
    incr index
    place_pin -pin_name $name -layer $spine_layer -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
      -force_to_die_boundary
  }
}

# Stop on any signal pin left out
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$term getName] has no place"
  }
}
