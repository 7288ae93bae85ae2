# Top spare cells

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/global.odb

# Place the groups along the spine, beside the units
source flow/common/spares.tcl
global_connect

write_db $build/spares.odb
