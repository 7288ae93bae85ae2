# Tile fill, final checks and layout files

source flow/tile/settings.tcl
source tools/pnr_hooks.tcl
read_db $build/route.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/qdec_tile.flow.sdc

# Fill every gap in the rows, decaps first, in both flavours so that each
# gap can match the implant of its neighbours
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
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
source flow/common/port_latency.tcl
report_port_latency core_clk $build/final_latency.rpt
report_clock_skew > $build/final_skew.rpt
source flow/common/stage_report.tcl
stage_report final
