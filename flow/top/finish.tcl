# Top fill, final checks and layout files

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/clock_eco.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/qdec_top.flow.sdc

# Fill every gap in the spine rows
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Check the wiring and the rules once more with the fill in
set markers [detailed_route -check_only]
if {$markers > 0} {
    error "$markers rule violations after fill"
}

# Write the layout before extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
source flow/common/check_clocks.tcl
source flow/top/clock_report.tcl
report_tile_clocks $build/final_clocks.rpt
report_clock_skew > $build/final_skew.rpt
source flow/common/stage_report.tcl
stage_report final
