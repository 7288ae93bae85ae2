# ECO fill, final checks, layout files and report

source eco/settings.tcl
source tools/pnr_top_hooks.tcl
source tools/pnr_eco_hooks.tcl
read_db $eco/route.odb
source flow/common/corners.tcl
source eco/common.tcl
set ::clock_tree_built 1
read_sdc constraints/qdec_top.flow.sdc
set block [ord::get_db_block]

# Free the start design again, which repair held
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Fill the gaps that the ECO left. The new fill takes names of its own,
# since the placer's names can repeat those of start fill in other places.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
filler_placement $fill_cells
set index 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename eco_fill_$index
        incr index
    }
}
puts "eco finish: $index fill cells placed"
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Check the wiring and the rules once more with the fill in
set markers [detailed_route -check_only]
if {$markers > 0} {
    error "$markers rule violations after fill"
}

write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
read_spef $eco/final.spef
set build $eco
source flow/common/stage_report.tcl
stage_report final
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 10 -fields {slew cap fanout} > $eco/final_core_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 >> $eco/final_core_paths.rpt

# Compare the layout with the start
set start_records {}
set file [open $start_cells]
while {[gets $file line] >= 0} {
    dict set start_records [lindex $line 0] [lrange $line 1 end]
}
close $file
set added {}
set fill_added 0
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $start_records $name]} {
        if {[[$inst getMaster] isFiller]} {
            incr fill_added
        } else {
            dict incr added $master
        }
        continue
    }
    lassign [dict get $start_records $name] start_master x y orient
    if {$master ne $start_master} {
        lappend resized "$name $start_master $master"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
    }
}
set removed {}
set fill_removed 0
dict for {name record} $start_records {
    if {![dict exists $present $name]} {
        if {[string match {DECAP*} [lindex $record 0]] || [string match {FILLER*} [lindex $record 0]]} {
            incr fill_removed
        } else {
            lappend removed "$name [lindex $record 0]"
        }
    }
}
set rerouted [llength [split [string trim [exec cat $eco/rerouted.txt]] "\n"]]

set report [open $eco/eco_report.rpt w]
set total 0
dict for {master count} $added {
    incr total $count
}
puts $report "Cells added: $total, fill aside ($fill_added fill cells placed)"
foreach master [lsort [dict keys $added]] {
    puts $report [format "  %-28s %4d" $master [dict get $added $master]]
}
puts $report "Start cells removed: [llength $removed], fill aside ($fill_removed fill cells removed)"
foreach cell $removed {
    puts $report "  $cell"
}
puts $report "Start cells resized: [llength $resized]"
foreach cell $resized {
    puts $report "  $cell"
}
puts $report "Start cells moved: [llength $moved]"
foreach cell $moved {
    puts $report "  $cell"
}
puts $report "Nets routed again: $rerouted"
close $report
puts [exec cat $eco/eco_report.rpt]
