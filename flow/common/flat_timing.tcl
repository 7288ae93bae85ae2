# Flat timing of the top with the tiles as logic

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
puts "flat timing: mode $mode, corner $corner"

# Read the libraries of this corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the tile's routed netlist in place of its view
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design qdec_top
set tiles [lsort [lmap cell [get_cells -filter "ref_name == qdec_tile" u_tile*] { get_full_name $cell }]]
puts "flat timing: linked, tiles [join $tiles { }]"

# Annotate the top, then each tile instance
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Constraints of the mode, with clocks propagated through both levels
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set core_period [get_property [get_clocks core_clk] period]

# Restate the variation and uncertainty of sign-off's limits. The SRAM
# derates of the constraints are set per cell and stay in force.
source $::env(FLAT_LIMITS)
set_timing_derate -early -cell_delay [expr {1.0 - $ocv_derate}]
set_timing_derate -late -cell_delay [expr {1.0 + $ocv_derate}]
set_timing_derate -early -net_delay [expr {1.0 - $ocv_derate}]
set_timing_derate -late -net_delay [expr {1.0 + $ocv_derate}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Tile crossings from ring to core
# The tile's own constraints bound these, and the top's do not reach inside
# the tiles, so restate them here with the tile paths.
set ring_stages [get_cells u_tile*/*u_ring_stage.q*]
set working_weights [get_pins u_tile*/*u_edge.weight_half*/D]
set_max_delay -ignore_clock_latency -from $ring_stages -to $working_weights $core_period
set_false_path -hold -from $ring_stages -to $working_weights

# Write the figures for the summary
set summary [open $out/summary.txt w]
proc figure {name value} {
  puts $::summary "$name $value"
  puts "flat timing: $name $value"
}

# Whole design
figure mode $mode
figure corner $corner
figure setup_wns [worst_slack -max]
figure setup_tns [total_negative_slack -max]
figure hold_wns [worst_slack -min]
figure hold_tns [total_negative_slack -min]

# Parasitic annotation, by level
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt
set drivers [llength [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0" *]]
figure drivers [expr {$drivers + [llength [all_inputs]]}]

# Worst of the paths of several groups
proc worst_path {paths} {
  lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1
}

# Worst paths across the tile boundary
set boundary [get_pins -of_objects [get_cells $tiles] -filter "direction != internal"]
foreach side {max min} {
  set path [worst_path [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]]
  figure cross_${side}_slack [get_property $path slack]
  figure cross_${side}_from [get_full_name [get_property $path startpoint]]
  figure cross_${side}_to [get_full_name [get_property $path endpoint]]
}

# Worst paths along the spine, between the top's own registers
set spine_registers {}
foreach cell [all_registers] {
  if {![string match u_tile* [get_full_name $cell]]} {
    lappend spine_registers $cell
  }
}
foreach side {max min} {
  set path [worst_path [find_timing_paths -path_delay $side -from $spine_registers -to $spine_registers -group_path_count 1]]
  figure spine_${side}_slack [get_property $path slack]
  figure spine_${side}_from [get_full_name [get_property $path startpoint]]
  figure spine_${side}_to [get_full_name [get_property $path endpoint]]
}

# Path reports
set report $out/paths.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach group {bc_* rd_* east_* west_* ring_* scan_*} {
  report_checks -path_delay max -through [get_pins u_tile*/$group] -digits 1 >> $report
  report_checks -path_delay min -through [get_pins u_tile*/$group] -digits 1 >> $report
}
report_checks -path_delay max -from $spine_registers -to $spine_registers -digits 1 >> $report
report_checks -path_delay min -from $spine_registers -to $spine_registers -digits 1 >> $report
report_clock_skew > $out/skew.rpt
report_clock_skew -hold >> $out/skew.rpt
report_clock_latency >> $out/skew.rpt

# Clock arrival at a clock pin, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Clock pin of each register of a list of pins
proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {get_property $pin instance} cell] || $cell eq ""} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  dict values $found
}

# Range of clock arrivals over a list of clock pins
proc arrival_range {pins} {
  set times [lmap pin $pins { arrival $pin }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock arrival at the port registers of each tile and at the spine
# registers that talk to them, on core_clk
foreach tile $tiles {
  set inputs [get_pins $tile/bc_*]
  set outputs [get_pins $tile/rd_*]
  set tile_registers [concat \
    [clock_pins [get_fanout -from $inputs -endpoints_only]] \
    [clock_pins [get_fanin -to $outputs -startpoints_only]]]
  set spine_side {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    if {![string match u_tile* [get_full_name $pin]]} {
      lappend spine_side $pin
    }
  }
  set spine_side [clock_pins $spine_side]
  lassign [arrival_range $tile_registers] tile_min tile_max tile_mean
  lassign [arrival_range $spine_side] spine_min spine_max spine_mean
  set skew [expr {max($tile_max - $spine_min, $spine_max - $tile_min)}]
  figure port_skew_$tile [format %.2f $skew]
  figure port_offset_$tile [format %.2f [expr {$tile_mean - $spine_mean}]]
  figure port_registers_$tile "[llength $tile_registers] tile, [llength $spine_side] spine"

  # Insertion inside the tile, from its own clock pin
  set pin_arrival [arrival [get_pins $tile/core_clk]]
  set inside {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[string match $tile/* [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  lassign [arrival_range $inside] inside_min inside_max inside_mean
  figure tile_insertion_$tile [format "%.2f %.2f %.2f" \
    [expr {$inside_min - $pin_arrival}] [expr {$inside_mean - $pin_arrival}] [expr {$inside_max - $pin_arrival}]]
  figure tile_skew_$tile [format %.2f [expr {$inside_max - $inside_min}]]
}

# Insertion at the spine registers, from the core_clk port
set spine_clock_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {![string match u_tile* [get_full_name $pin]]} {
    lappend spine_clock_pins $pin
  }
}
lassign [arrival_range $spine_clock_pins] spine_min spine_max spine_mean
figure top_insertion [format "%.2f %.2f %.2f" $spine_min $spine_mean $spine_max]
figure top_skew [format %.2f [expr {$spine_max - $spine_min}]]

figure finished 1
close $summary
puts "flat timing: wrote $out/summary.txt"

# Endpoints without a check
# The router's checks end the run here when there are any, so this comes
# after the summary is written.
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
puts "flat timing: no unconstrained endpoints"
