P01: first placement of the tile
================================

The 7 by 7 tile of commit 0a97c1b was synthesized, floorplanned at 54%
and 1.2:1, scan-swapped, stitched and placed with timing-driven global
placement, repair and detailed placement.

=================== =================================
Figure              Value
=================== =================================
Synthesized         30,838 cells, 6,502 registers
Core                101.20 x 84.24 um
Placed              33,229 cells and 1,231 taps
Utilization         54% synthesized, 63% placed
SLVT share          7.9% of cells
Scan chains         1,454 to 1,457 on core_clk, 681 on ring_clk
WNS, TNS            -88 ps, -8,584 ps
=================== =================================

Every failing path runs from the edge step-limit registers through the
one-cycle minimum over 14 edges into ``u_tile_node.edge_minimum``, about
30 logic levels. The next group is the edge check itself into the limit
registers (-51 ps). Both are depth in the RTL, not placement: the
reduction is to be spread over the two cycles that the record allows,
and the check trimmed.

Not checked in this run: hold, clock tree, routing.
