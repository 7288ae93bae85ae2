T03: port register skew at the top, and the top's power with its tiles
=====================================================================

Two findings of the first full pass were worked on the top of T02 and the
R05 tile, rebuilt from a clean build folder at commit 8ad8bec and then at
each change below. The tile's layout did not change.

Port register skew
------------------

The targets check compares, for each tile, the clock arrival at the
tile's port registers (those behind ``bc_*`` and ahead of ``rd_*``) with
that at the spine registers they talk to, on flat timing at SS. T02 read
20.2 to 35.0 ps against the target of under 20 ps. The tiles' port
registers came 17 to 22 ps before the spine's mean, because the tree
builder balances a hardened block by the latest register of its timing
view (about 203 ps inside the tile), while the port registers sit near
the tile's clock pin (about 171 ps inside).

The tile build now writes the insertion from its clock pin to its port
registers, at clock slews of 0 to 60 ps (``port_clock.txt``, 165.5 ps
mean at an ideal edge and 174.4 ps at 30 ps). Three placements of a delay
buffer on each tile clock pin were tried, each judged by flat timing on
the routed layout:

========================================= ============= ==================
Attempt                                   Port offset   Port skew, SS
========================================= ============= ==================
None (T02 layout, rebuilt)                -16.9 to -22.3 20.2 to 35.0 ps
BUFx4 after the tree, placement estimate  +7.4 to +17.4  15.3 to 27.2 ps
BUFx4 on the global routes                +7.3 to +16.1  15.4 to 24.4 ps
Size on the global routes, flavour by ECO -6.6 to +4.7   5.6 to 15.0 ps
========================================= ============= ==================

The offset is the tile's mean less the spine's, so a positive one is a
late tile. Both estimates put the buffer's effect within a few ps on
average, but missed the extracted tree by up to 20 ps on single tiles,
and one BUFx4 adds about 30 ps where some 20 ps were needed. The final
flow picks, on the global routes, the buffer size whose delay comes
closest, and a clock ECO stage on the extracted routed layout then swaps
each buffer between its LVT and SLVT flavours (one footprint, no new
wires), which moves a tile by about 6.5 ps. The ECO's own estimate agreed
with flat timing within 1.5 ps on every tile::

    clock eco: u_tile0 keeps BUFx12f_ASAP7_75t_L on u_tile0_clock_delay9892, 4.9 ps from its aim
    clock eco: u_tile3 keeps BUFx3_ASAP7_75t_SL on u_tile3_clock_delay9895, -5.6 ps from its aim

Flat timing passed in every mode and corner on each layout. The spine's
own registers still spread over about 35 ps, which the target does not
bound; the skew that it bounds is now set by the spine registers of each
tile's ports.

Power with the tiles
--------------------

In T02 each tile entered the top's power and IR runs at 0 W, since the run
read a partial tile report; its 28.1 mW was the top's own logic and the
SRAMs. Run with the tile's whole run of this build (``-D tile_report`` on
a whole tile run, 7.124 mW), the top's power and IR checks gave:

============================ =============== ===============
Figure                       T02             T03
============================ =============== ===============
Power, TT, peak window       28.1 mW         85.2 mW
Tiles                        0 W             8 x 7.124 mW
SRAMs                        3 x 6.82 mW     3 x 6.82 mW
Own logic                    7.7 mW          7.7 mW
IR drop VDD, 1x              1.68%           2.00%
IR drop VSS, 1x              1.93%           2.02%
============================ =============== ===============

Each SRAM counts its Liberty power (2.82 mW) and the specification's
4 mW, which the power check adds to each instance. The worst drops lie
at the SRAMs of the spine (the blossom table for VDD, the history for
VSS), within the top's share of 2.1%, so the grid was left as it is. With
the tiles' own drop, the combined worst drop at 1.25 times is 1.48% on
VDD and 1.29% on VSS (``make ir-maps``).
