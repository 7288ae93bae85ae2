# Slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7

# Load both corners, so that repair sees hold at the fast one too
define_corners slow fast
foreach lib $::env(FLOW_LIBS_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_LIBS_FF) {
  read_liberty -corner fast $lib
}

# Bar the cells that synthesis bars too
set_dont_use {DFFHQx4_* *xp*_ASAP7_* *x1p*_ASAP7_*}

# Estimate wires with the kit's fitted values
source $platform/setRC.tcl
