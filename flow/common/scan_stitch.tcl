# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back to its port, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port drives [[$iterm getInst] getName]"
}

# Gather the scan flops by clock. The stages of each synchronizer bit stay
# together in stage order, so that a chain passes through them and never ends
# on a first stage.
set elements {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [clock_port [$inst findITerm CLK]]
  set stage 0
  set unit $name
  if {[regexp {^(.*sync)\.(sample|settle|q)(\[\d+\])?\$} $name -> prefix register bit]} {
    set unit "$prefix$bit"
    set stage [lsearch {sample settle q} $register]
  }
  dict lappend elements [list $clock $unit] [list $stage $inst]
}

# Place a unit at the mean of its flops, and order its flops by stage
proc unit_place {flops} {
  set x 0.0
  set y 0.0
  set ordered {}
  foreach flop [lsort -integer -index 0 $flops] {
    lassign [[lindex $flop 1] getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
    lappend ordered [lindex $flop 1]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] $ordered]
}

# Order units into a chain along vertical lanes, alternately up and down.
# An even number of lanes lets the chain start and end at the south edge.
proc chain_order {units} {
  global lane_width
  set xs [lmap unit $units { lindex $unit 0 }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set lanes [expr {2 * max(1, int(ceil(($high - $low) / (2.0 * $lane_width))))}]
  set step [expr {($high - $low) / $lanes + 1}]
  set ordered {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    foreach unit $units {
      if {int(([lindex $unit 0] - $low) / $step) == $lane} {
        lappend members $unit
      }
    }
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -real $direction -index 1 $members] {
      lappend ordered {*}[lindex $unit 2]
    }
  }
  return $ordered
}

# Connect one chain from its scan_in port to its scan_out port. The scan flop
# has only QN, so every link inverts. A chain of odd length gets an inverter
# before its output, so that scan_out repeats scan_in.
proc stitch {chain flops} {
  global block
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_[$flop getName]"]
    }
    set previous [$output getNet]
  }

  # Take the tie cell off the output port
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$output_port getNet]
  $output_port disconnect
  if {$tie ne "NULL"} {
    foreach term [$tie getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $tie
  }

  if {[llength $flops] % 2} {
    set output [odb::dbNet_create $block "scan_out\[$chain\]"]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] "scan_out_inverter_$chain"]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $output
    $output_port connect $output
  } else {
    $output_port connect $previous
  }
  puts "Scan chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Stop on a flop of any other clock
dict for {key flops} $elements {
  if {[lindex $key 0] ni {core_clk ring_clk}} {
    error "scan flop [[lindex $flops 0 1] getName] is clocked by [lindex $key 0]"
  }
}

set lane_width [expr {$scan_lane_width * $dbu}]

# Number the core chains from scan_first_chain. A level whose ports also
# carry the chains of its blocks sets it above theirs.
if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}

# Split the core clock's flops into strips from west to east, one chain each
set units {}
dict for {key flops} $elements {
  if {[lindex $key 0] eq "core_clk"} {
    lappend units [unit_place $flops]
  }
}
set units [lsort -real -index 0 $units]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * [llength $units] / $scan_core_chains}]
  set last [expr {($chain + 1) * [llength $units] / $scan_core_chains - 1}]
  stitch [expr {$scan_first_chain + $chain}] [chain_order [lrange $units $first $last]]
}

# One chain for the ring clock
set units {}
dict for {key flops} $elements {
  if {[lindex $key 0] eq "ring_clk"} {
    lappend units [unit_place $flops]
  }
}
stitch $scan_ring_chain [chain_order $units]

# Drive scan_en through a tree of buffers, each with at most scan_enable_fanout
# loads gathered by place. Case analysis holds scan_en in every mode, so
# repair would leave it as one net.
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
set net [[$block findBTerm scan_en] getNet]
while {[llength [$net getITerms]] > $scan_enable_fanout} {
  set loads {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend loads [list $x $y $term]
  }
  set groups [expr {([llength $loads] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
  set loads [lsort -integer -index 0 $loads]
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 1 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $strip]} {incr first $scan_enable_fanout} {
      set group [lrange $strip $first [expr {$first + $scan_enable_fanout - 1}]]
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
      set branch [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
      set x 0
      set y 0
      foreach load $group {
        lassign $load load_x load_y term
        $term disconnect
        $term connect $branch
        incr x $load_x
        incr y $load_y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  puts "Scan enable tree: level $level has $index buffers"
  incr level
}
