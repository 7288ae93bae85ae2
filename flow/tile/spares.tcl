# Tile spare cells

source flow/tile/settings.tcl
read_db $build/global.odb

# Place the groups over the node, the links and the arrays
source flow/common/spares.tcl
global_connect

write_db $build/spares.odb
