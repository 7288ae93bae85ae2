# ASAP7 views and wire values

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the abstracts, unless a saved database brought them
if {[ord::get_db_tech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}

# Read the slow corner, LVT first
foreach lib $::env(FLOW_LIBS_SS) {
  read_liberty $lib
}

# Bar the cells that synthesis bars too
set_dont_use {DFFHQx4_* *xp*_ASAP7_* *x1p*_ASAP7_*}

# Estimate wires with the kit's fitted values
source $platform/setRC.tcl
