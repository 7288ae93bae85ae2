# ECO settings of the defect count

source flow/top/settings.tcl
set start build/top/final.odb
set eco build/eco/top
file mkdir $eco

# Patch from the netlist comparison
set patch $eco/patch.txt

# Records of the start database, which later steps compare against
set start_cells $eco/start_cells.txt
set start_nets $eco/start_nets.txt

# Clock and scan enable leaves for the new flip-flops
# A leaf takes at most three new sinks, and no more sinks in all than one
# over the fullest leaf of the start tree. Ten new sinks on one leaf made
# its old sinks 18 ps later at SS.
set clock_leaf_sinks 44
set clock_leaf_added 3
set scan_chains {40 41 42 43}

# Placement search around each new cell's target, in rows and microns
set search_rows 40
set search_width 60.0
set place_iterations 60
