# Tile placement repair and legalization

source flow/tile/settings.tcl
read_db $build/spares.odb
source flow/common/kit.tcl
read_sdc constraints/qdec_tile.func.sdc

source flow/common/check_constraints.tcl

# Buffer long and heavy nets
estimate_parasitics -placement
repair_design

detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner with the constraints' derates and margins
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/place_paths.rpt
report_wns > $build/place_timing.rpt
report_tns >> $build/place_timing.rpt
report_design_area >> $build/place_timing.rpt
report_wns
report_tns
report_design_area

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
