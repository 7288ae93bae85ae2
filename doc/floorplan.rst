Top floorplan
=============

The top places the eight tiles in two rows of four around a horizontal
spine. The spine holds all of the top's standard cells: the controller and
the reduction root at its centre, the broadcast repeaters and half-spine
reductions in each half, and the streams at its ends. Two SRAMs stand
upright at the ends of the spine, beyond the tile rows, and the third sits
at its centre. The ring of rounds runs east along the upper row, turns
down at the east end, runs west along the lower row and turns up at the
west end, so every link between neighbouring rounds is short.

The flow scripts in ``flow/top`` take every size from the views they read
(the tile's abstract, the SRAMs' LEF and the technology's pitches), so the
floorplan follows the tile when its size changes. Figures below are those
of the 7 by 7 tile at its first placement, 103.36 by 86.40 um. The fixed
outline of the routed tile is 104.706 by 87.75 um. The scripts read it
from the abstract, and the routed top keeps the 500 by 250 um die, with
8 um channels, which the targets check measures on the final layout. The
end columns are then 2.7 um narrower than the table gives, which the
SRAMs at the row ends still fit, as the routed top shows.

Arrangement
-----------

The upper row holds tiles 0 to 3 from west to east, upright. The lower
row holds tiles 4 to 7 from east to west, turned by 180 degrees. Every
tile's spine-facing edge (south in its own frame) therefore faces the
spine, and the east side of each tile faces the west side of the next
tile in the ring.

============ ======= ========= ============ ==============================
Instance     Row     Column    Orientation  Neighbour on its east side
============ ======= ========= ============ ==============================
``u_tile0``  upper   1 (west)  R0           ``u_tile1``, across a channel
``u_tile1``  upper   2         R0           ``u_tile2``, across a channel
``u_tile2``  upper   3         R0           ``u_tile3``, across a channel
``u_tile3``  upper   4 (east)  R0           ``u_tile4``, over the east end
``u_tile4``  lower   4 (east)  R180         ``u_tile5``, across a channel
``u_tile5``  lower   3         R180         ``u_tile6``, across a channel
``u_tile6``  lower   2         R180         ``u_tile7``, across a channel
``u_tile7``  lower   1 (west)  R180         ``u_tile0``, over the west end
============ ======= ========= ============ ==============================

Note that a tile turned by 180 degrees also mirrors its link pins in
height, so a pin that lies y um from the spine in an upper tile lies y um
from the spine in the lower tile too. The two wrap links at the ends are
therefore nested loops that do not cross.

Sizes
-----

Channels between tiles in a row are 8 um wide. They carry only the link
wires, which cross them straight on M4 and M6, and the core clock in the
channel between ``u_tile1`` and ``u_tile2``. No standard cell is placed in
them.

Each end column beyond the tile rows carries one wrap link, 525 signals
at 7 by 7 (the east-side link ports of the tile command chapter). The
link turns onto M5 and M7 beside the rows, which give 20.8 and 15.6
tracks per um. The link may fill at most 55% of those tracks, the rest
going to the grid, vias and detours, so a column must be at least
525 / (0.55 x 36.5) = 26.2 um wide. The tiles block M1 to M6, so the wrap
links cannot cross them. The column must also hold an end SRAM, 16.72 um
wide, 12 um clear of the row ends and 1 um inside the die, which takes
29.7 um and decides the width at this size.

The die is a whole number of 50 um bump pitches in each direction, so the
outer bump rows lie 25 um inside every edge. Spare width goes to the end
columns. Spare height is split between the north and south edges rather
than given to the spine, because every extra micron of spine lengthens
both wrap links by a micron. The tile rows stand at least 1 um inside the
die, so no tile edge lies more than 24 um beyond the outer bump rows.

=================== ================================================ =========
Dimension           Derivation                                       Value
=================== ================================================ =========
Tile rows           4 x 103.36 + 3 x 8                               437.4 um
End column, least   larger of 26.2 (links) and 29.7 (SRAM)           29.7 um
Die width           437.4 + 2 x 29.7, up to a whole bump pitch       500 um
End column          (500 - 437.4) / 2                                31.3 um
Link share          525 / (36.5 x 31.3)                              46%
Die height          2 x 86.40 + 38 + 2 x 1, up to a whole pitch      250 um
Edge margins        (250 - 2 x 86.40 - 38) / 2                       19.6 um
Spine               on the track grid                                38.0 um
Bumps               10 columns by 5 rows                             50
=================== ================================================ =========

Every macro's corner is snapped to a 0.192 um grid, the common multiple of
the M4 and M6 pitches, which keeps the pins of the upright tiles on the
top's tracks. The turned tiles' M4 and M6 pins cannot both fall on the
top's tracks, because the two layers' track offsets differ, and the router
reaches those pins off the track.

SRAMs
-----

The SRAM views have all their pins on one side, on M4, and block M1 to
M4, so the wrap links and the grid pass over them on M5 and above.

=================== ============ ============ ===================== ==============
SRAM                Macro        Orientation  Place                 Pins face
=================== ============ ============ ===================== ==============
Syndrome history    256x64       MY           west end column       east, ingress
Blossom table       128x64       R0           spine centre          west, controller
Correction FIFO     256x128      R0           east end column       west, committer
=================== ============ ============ ===================== ==============

The history and correction SRAMs are centred on the spine, 12 um clear of
the row ends. The correction SRAM is 84 um tall, so about 145 of its 267
pins lie beyond the 38 um spine and reach it on M3 in that gap. At 0.036
um per track and half the tracks free, they need 10.5 um. The blossom
table stands 6 um east of the die's centre line, centred in the spine,
with its pins toward the controller at the centre. It leaves 8 um of spine
above and below it for the broadcast and reduction wires and for access
to the tile pins.

Rows and taps
-------------

Rows exist in the spine only. The floorplan script removes every row that
reaches into a tile row, which also clears the channels and the end
columns beside the tiles. Rows are then cut around the macros with a halo
of 2.16 um at their sides and 1.08 um above and below them, and a tap is
placed every 25 um and at each row end.

Wrap link repeaters
-------------------

Each wrap link joins the two tiles at one end of the die, ``u_tile3`` to
``u_tile4`` in the east and ``u_tile7`` to ``u_tile0`` in the west, with 533
and 525 nets. A net leaves a tile's east or west edge on M4 or M6, turns
onto M5 or M7 in the end column and crosses the spine to the pin at the
same height in the turned tile. Its two pins lie 67 to 209 um apart, and
the turn into the column adds up to twice the column's width, so the
longest nets are about 265 um long as routed. Because both pins lie at
the same distance from the spine, every net passes the spine at its
middle, and the spine holds the only rows of the end column.

The wire values of the kit for the layers that these nets use are:

======= ============= ==============
Layer   ohm per um    fF per um
======= ============= ==============
M4      20.3          0.189
M5      19.3          0.172
M6      11.9          0.176
M7      12.5          0.147
======= ============= ==============

The tile's link outputs come from its port registers or port buffers, and
at the slow corner they rise in 99 to 160 ps into 23 fF (146 ps for the
median output). The slew limit at a link input is 320 ps. A net of 265 um
on M5 carries 48 fF with the input pin, which puts the median output near
300 ps at the driver and the far end well over the limit. One repeater
where the net crosses the spine halves the wire. Each half is then at most
about 133 um, or 28 fF on M4 with the next pin, and the repeater's input
pin adds under 1 fF.

``BUFx4f_ASAP7_75t_L`` drives 28 fF in about 71 ps with a slew of 85 ps
at the slow corner, from a 160 ps input slew. ``BUFx4`` takes 89 ps
and ``BUFx3`` gives 111 ps of slew at the same load, and ``BUFx6f`` gains
little on a load this small. Because the wire itself adds only 10 to 25 ps
per half, one stage is enough, and the link keeps well inside its cycle.
On the routed top of commit d535916 the worst wrap path runs:

=================================== ========= ========= ==========
Step                                Load (fF) Slew (ps) Delay (ps)
=================================== ========= ========= ==========
``u_tile4/west_grown_out[74]``      23.4      161.3     453.0
Repeater ``BUFx4f_ASAP7_75t_L``     17.1      64.9      88.0
Wire to ``u_tile3/east_grown_in``             96.8      25.4
=================================== ========= ========= ==========

It meets setup with 194.8 ps to spare at the slow corner, and the wrap
paths meet hold by 109 ps or more at the fast corner, so no wrap net needs
a hold buffer. A first layout that left the nets under 140 um without a
repeater missed the slew limit on 17 of them on the global routes, by up to
81 ps. Every wrap net therefore gets one repeater.

The repeaters are placed by ``flow/top/links.tcl`` before global
placement, with their places fixed. They stand in the band between the end
SRAM's halo and the end of the tile rows (20.03 to 28.57 um in the west,
471.43 to 480.14 um in the east), seven or eight to a row at a pitch of
1.08 um, from the middle of the spine outward. The shortest nets take the
middle rows. The repeaters fill the middle 18 to 20 um of the spine at
each end, with 40% of each row's length. The script keeps the wrap nets and their
repeaters from the general repair, which would otherwise buffer them again
on the kit's average wire values. Release 1.0 had 2,761
repeaters on these nets, in chains of up to eight cells.

Pins
----

All pins that cross a side of the die lie level with the spine, between
1 um above its lower edge and 1 um below its upper edge, on M6. On M6 they
pass over the end SRAMs without a detour. Each bus keeps its bit order.

============================================= ============ ===========
Ports                                         Side         Layer
============================================= ============ ===========
``syn_*``, ``ring_*``, ``scan_in``,           west         M6
``scan_en``, ``test_mode``, ``core_rst_n``,
``ring_rst_n``, ``ring_clk``
``corr_*``, ``scan_out``                      east         M6
``core_clk``                                  north, at    M7
                                              the middle
============================================= ============ ===========

``core_clk`` enters above the channel between ``u_tile1`` and ``u_tile2``
and reaches the spine centre down that channel.

Each pin is drawn in a fixed slot. The pin placer chose the slots of
release 1.1.1 within these sides and bands, and ``flow/top/pin_slots.tcl``
keeps them, one shape a pin, so that a new netlist cannot move a pin under
the parent. It is written by ``scripts/top_pin_slots.py`` from release
1.1.1's top abstract. The pin stage stops if a port has no slot, a slot
names no port, or a slot leaves the band.

Clock trees
-----------

``core_clk`` enters at the middle of the north edge, reaches the spine
centre down the channel between ``u_tile1`` and ``u_tile2`` and feeds one
tree for the top's registers and the eight tile clock pins. The tree
builder balances the trunk to each tile pin against the insertion delay
inside the tile, which the tile's timing view gives. The three SRAM clock
pins are taken off the tree while it is built and then hang on the leaf
of the nearest register. Behind its clock pin each tile has a ``core_clk``
tree of its own, and ``ring_clk`` has a small tree at each level. Both
levels build their trees from ``BUFx4``, ``BUFx8`` and ``BUFx12``, with a
``BUFx12`` at the root and a skew bound of 25 ps.

Sign-off holds the clock slew at every register to 60 ps at TT. The
clock ECO on the routed top gives the faster flavour to each leaf whose
registers see more than 75 ps at SS, and a leaf that stays over that
limit takes the next larger buffer that brings it under, legalized and
routed again. The limit comes from the leaf that also clocks the
correction SRAM, 36 um from it, whose worst register read 82.3 ps at SS
and 61.8 ps at TT in its faster flavour. With a ``BUFx10`` it reads
70.6 ps at SS, and the worst register of the top reads 53.7 ps at TT
(record V06).

Port register skew
~~~~~~~~~~~~~~~~~~

The broadcast and the reduction cross each tile boundary between
registers on both sides of it: the spine registers that drive a tile's
``bc_*`` inputs or take its ``rd_*`` outputs, 348 for the eight tiles, and
the tile's own port registers behind ``bc_*`` and ahead of ``rd_*``, 169 in
each tile. A tile's port register skew is the widest gap in clock arrival
at SS between its port registers and the spine registers that it talks
to, with each arrival taken midway between early and late. The
specification's limit is under 20 ps. Release 1.3 keeps it to at most
15 ps at every tile, because a spare flip-flop joined to a clock leaf
moves that leaf's sinks and a metal-only change cannot add a clock buffer
to make up for it (Group pitch, and the integration guide, section
Metal-only changes). Release 1.2 had 19.9 ps at ``u_tile3``. The targets
check measures the skew on flat timing at SS in both modes.

The flow narrows it in four places:

#. The tile's port registers get a clock subtree of their own. Before the
   tree is built, the tile's clock stage puts a ``BUFx4`` (``port_clock``)
   at the centre of their 169 clock pins and moves them all onto its
   output. The tree builder then balances them among themselves, and it
   builds the tree without copies of the clock gates. On leaves shared
   with the rest of the tile their spread at SS was 19.5 ps, and on the
   subtree it is 6.9 ps. Both figures come from the tile's port register
   table (``build/tile/port_clock.txt``), which gives their insertion
   delay from the clock pin at the slow corner for a range of clock slews
   and which the top's stages read.
#. On the routed tile, each port register that arrives more than 4 ps
   from the median of the 169 moves to the nearest leaf within 20 um
   whose registers arrive within 2 ps of that median, at most three onto
   one leaf in a pass. Only registers on leaves of the ungated
   ``core_clk`` tree move, so every register keeps its clock gating. Each
   pass is tried on new routes and extracted wires, and it is kept only if
   it narrows the spread.
#. At the top, the 348 spine port registers move in the same way, within
   40 um, once the tree is built on the placement's wire estimates, and
   again on the routed and extracted layout, where each pass is tried on
   new routes and kept only if it narrows the spread.
#. Each tile clock pin gets a delay buffer on the global routes, of the
   size that best meets the tile's port registers with the spine's, since
   the tree builder balances a tile by the latest register of its view and
   the port registers near the pin arrive earlier. The clock ECO on the
   extracted routed layout then sizes each delay buffer again, over its
   sizes in both flavours (``_L`` and ``_SL``), or takes it out, aiming at
   the port register skew itself. A choice is tried on new routes and
   extracted wires and kept only if it narrows the skew by 0.5 ps or more.
   Where a tile is still over 13 ps, the ECO gives the other flavour to the
   leaves of the earliest and latest spine registers, to the delay buffer
   or to the leaf ahead of it, whichever narrows the skew most. It aims
   2 ps inside the target because it reads the tile from the port register
   table, and that estimate came out up to 1.2 ps below flat timing. It
   then repairs the setup and hold that the moves changed.

The top's repair keeps 10 ps of hold margin. With 6 ps, a scan input path
of the top met hold by 6.7 ps at the top alone and missed by 0.6 ps in
flat timing at FF.

Flat port register skew at SS, in ps, in the first release build of 1.3
(commit 4a24a8d, whose pin placer chose the top's pin slots) and in the
release build of 1.3 (commit 516fdd1, with release 1.1.1's pin slots and
the aim of 13 ps):

=========== ============== ===========
Tile        4a24a8d        Release 1.3
=========== ============== ===========
``u_tile0`` 11.34          11.64
``u_tile1`` 11.26          11.78
``u_tile2`` 10.50          12.12
``u_tile3`` 11.78          13.13
``u_tile4`` 11.09          12.17
``u_tile5`` 11.43          11.55
``u_tile6`` 10.61          10.70
``u_tile7`` 11.51          11.79
=========== ============== ===========

The release build reads 10.70 to 13.13 ps, and its widest, at
``u_tile3``, keeps 1.9 ps of the 15 ps. With the old pin slots the spine
registers that meet the tiles spread by 16.8 ps on the routed layout,
against 11.2 ps in 4a24a8d's build, and the tile's own port registers
spread by 8.6 ps at SS on their subtree (``build/tile/port_clock.txt``,
at a clock slew of 0). Both modes give the same figures at SS. At FF the
skew is 11.3 to 17.7 ps, where no limit is set (record V06).

Power grid
----------

VDD and VSS bumps alternate in a checkerboard on the 50 um array, with the
south-west bump on VDD. Each bump is taken as a 20 um pad. The top grid
carries the supply from the bumps down to the tiles' M6 supply straps and
to the spine's cell rails.

======= ========= ================ ========================================
Layer   Width     Pitch per net    Extent and role
======= ========= ================ ========================================
M9      1.6 um    10 um            whole die, vertical, under the bumps
M8      1.6 um    10 um            whole die, horizontal, under the bumps
M7      0.544 um  10 um            whole die, lands on the tiles' M6
M6      0.288 um  5.4 um           spine only, six straps of each net
M5      0.12 um   5.4 um           spine and over the SRAMs' M4 pins
M1, M2  0.018 um  each row         spine rows
======= ========= ================ ========================================

On M7, M8 and M9 the VDD straps are centred at 17.5 + 10k um and the VSS
straps at 22.5 + 10k um from the die's origin, in x for the vertical
layers and in y for M8. Every 20 um pad therefore covers two straps of
each net. The supply is fed at four points on the two straps of the
bump's own net under each pad, 5 um either side of the bump centre. The
power grid script writes these points for the current die, and the top's
sign-off configuration lists them as its power sources.

Vias from M6 to M7 use a cut pitch of 0.078 um and from M8 to M9 of
0.114 um, because the default arrays break the kit's via spacing rules on
those layers.

As an estimate of the drop in the two upper layers, each layer's straps
cover 1.6 / 10 of the area at about 0.35 ohm per square, which gives
about 2.2 ohm per square for each net on each layer, or 1.1 ohm per square
for the two together. At 80 mW of tiles and logic, the first estimate
for a 9 by 9 patch, and 12 mW of SRAMs at 0.7 V, each of the 25 bumps of a
net carries 5.3 mA. Spreading from a 20 um pad over the 5,000 um2 that
each bump serves (a 40 um radius) drops
5.3 mA x 1.1 / (2 pi) x ln(40 / 10) = 1.3 mV, or 0.18% of the supply.
That leaves most of the top's 2.1% share for M7 and the spine grid.
Sign-off measures the drop on the routed database.

Tile utilization
----------------

The tile's core is 102.55 by 85.59 um (317 rows of 1,899 sites, or
8,776.9 um2), and the monitor's keep-out takes 144 um2 of it in the
south-east corner. The outline is the one that 54% of the synthesized
area gave the tile of run R03, and it is held fixed so that the turned
tiles' pins keep their access at the top when the netlist changes. Two utilization figures are given for the
tile, and they count different cells. Both are read from the build of
commit 568976c.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cells counted
     - Cell area
     - Divided by
     - Value
   * - Floorplan
     - every cell of the synthesized netlist but the monitor
     - 4,697.7 um2
     - the core less the keep-out, 8,632.9 um2
     - 54.4%
   * - Routed
     - every cell of the final DEF but the monitor, taps, end caps, fill
       and decap
     - 5,912.9 um2
     - the whole core, 8,776.9 um2
     - 67.4%

The specification's 54% target is held to the floorplan figure, because
the outline was fixed from the synthesized area. The floorplan stage
writes that area to ``build/tile/floorplan.json`` (``cell_area_um2``) and
prints 54.4% in ``build/tile/floorplan.log``. The targets check
(``scripts/check_targets.py``) sums the same area again from the
synthesized netlist and requires 54% within one point. The floorplan
check (``scripts/check_floorplan.py``) applies the same limit to the
recorded area, but it measures the core from the origins of the rows,
which leaves out the top row (102.55 by 85.32 um), so it prints 54.6%.

The routed figure includes the cells that layout adds for scan, the clock
tree, hold and repair. It is the sum of the kit's LEF sizes
(``$FLOW_HOME/platforms/asap7/lef``) over the logic cells of
``build/tile/final.def``, and the last detailed placement in
``build/tile/route.log`` reports the same 5,912.89 um2 of movable cells.
Beside the keep-out it is 68.5%. The router's stage reports
(``final_timing.rpt``) give 69%, because they count the taps and the
monitor as well. The floorplan check also holds the placed tile
(``place.def``, before port buffers, clock tree and hold repair) to at
most 70% of the core, counting taps and the monitor. That is 63.2% of the
whole core, and the check prints 63.4% on its shorter core. The spare cells
and their tie cells count toward that limit, since they take their sites
like any cell, and the check prints the figure without them as well. The
54% target leaves them out, because it is held to the synthesized area.

====================================== ==========
Part of the routed cell area           Area (um2)
====================================== ==========
Synthesized cells                      4,697.7
Scan flip-flops for plain ones         +479.0
Scan enable tree and chain inverters   +36.8
Hold buffers                           +294.3
Port buffers                           +105.0
Clock tree                             +83.6
Repair, with the sizing of every cell  +216.5
Routed cells                           5,912.9
====================================== ==========

The scan flip-flop takes 25% more area than the plain one of the same
drive, so scan accounts for 516 of the 1,215 um2 that layout adds, though
it adds only 159 cells. The cell counts of each step are derived in the
specification (Sizes, Cells added in layout).

Spare cells
-----------

Both levels carry groups of spare cells, so that a later repair of the
function can be made by a change of the metal layers alone. The spares
serve no function of the release. Every input of a spare cell is tied low
by a tie cell of its own group, every output is open, and a spare
flip-flop is on no clock net and in no scan chain. A change that uses a
spare connects it in metal, and a spare flip-flop is then joined to a
clock leaf and stitched into a scan chain by that change (the integration
guide, section Metal-only changes).

Every group of a level holds the same cells, all of the kit's L flavour:

=================================================== ======= =======
Cell                                                Tile    Top
=================================================== ======= =======
``SDFHx1`` scan flip-flop                           1       3
``FAx1`` full adder                                 1       1
``XOR2x1``                                          1       1
``AND2x2``, ``OR2x2``, ``NAND2x1``, ``NOR2x1``      1 each  1 each
``AO21x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``    1 each  1 each
``INVx2``                                           2       2
``BUFx2``                                           2       1
Spare cells in a group                              15      16
``TIELOx1``, at most 16 inputs on each              3       3
Groups                                              25      24
Spare cells in all                                  375     384
=================================================== ======= =======

The tile's 375 spares are about 1% of its 37,464 placed cells in release
1.1.1, and take 48.5 um2 with their tie cells. The top's groups are sized
for a change as large as the defect count of release 1.2, which added 60
flip-flops, 19 full adders, 24 exclusive ORs and some 250 simple gates,
inverters and buffers (record E01). The top holds 72 spare flip-flops, 24
full adders, 24 exclusive ORs and 264 simple gates, inverters and buffers.

Placement
~~~~~~~~~

The spares stage (``flow/common/spares.tcl``, with the settings at the
end of ``flow/tile/settings.tcl`` and ``flow/top/settings.tcl``) runs right
after global placement, so the tile that CI's floorplan check reads
already holds its spares. It lays a grid over the box of the placed cells
of the level's units and puts each group, in up to three rows, at the free
place nearest its grid point. Every spare and tie cell is locked. The
gates and the tie cells are kept from repair. The flip-flops are not,
because the clock tree builder stops on a kept flip-flop.

========= ====== ============================================== =================
Level     Grid   Units whose cells span the grid                Pitch
========= ====== ============================================== =================
Tile      5 x 5  node, links, vertex and edge elements          about 20.2 x 17.0 um
Top       12 x 2 ingress, loader, controller, committer,        about 40.1 x 25.6 um
                 reduction and ring control
========= ====== ============================================== =================

The pitch follows the box that global placement gives the units, so each
build prints it in ``build/tile/spares.log`` and ``build/top/spares.log``
and lists every group's place and the unit with the most cells near it in
``build/tile/spares.rpt`` and ``build/top/spares.rpt``.

In the release build the tile's units span (1.08, 1.08) to (102.28,
85.96) um, which gives a pitch of 20.24 by 16.98 um. The groups stand in
five rows at y = 9.45, 26.46, 43.47, 60.48 and 77.49 um and five columns
at x = 9.45, 29.70, 51.14, 70.15 and 90.40 um, except ``spare_g04``, which
stands at x = 88.02 um beside the monitor's keep-out. The report names the
vertex elements as the nearest unit of 13 groups, the edge elements of 10
and the links of 2.

The top's units span (1.15, 92.16) to (482.30, 143.32) um, which gives a
pitch of 40.10 by 25.58 um. The lower row stands at y = 107.19 um
(``spare_g00`` at 106.11 um) and the upper row at y = 130.41 um. Their
columns are about 40 um apart, from x = 59.08 to 460.03 um, with the west
end group at x = 20.20 um in the lower row and 28.08 um in the upper, and
``spare_g18`` at x = 249.21 um, west of the blossom table. On the
routed top of the release build (record V06) the report names the
controller as the nearest unit of 12 groups, the ingress and the
committer of 4 each, and the loader, the ring control and the reduction
tree of one each. The group at x = 99.20 um in the upper row has no unit
near it.

.. image:: images/tile_spares.png
   :width: 60%
   :alt: spare groups of the routed tile, five rows of five

.. image:: images/top_spares.png
   :width: 100%
   :alt: spare groups of the routed top, two rows of twelve along the spine

In the tile the units' box covers nearly the whole core, so the groups
lie among the vertex elements, the edge elements and ring stages, the
links between them, and the node's command and reduction registers,
whose fan-out spans the tile. At the top the two rows run along the
lower and upper halves of the spine. The end columns lie beside the
ingress in the west and the committer in the east, the middle columns
beside the controller, the loader, the reduction root and the broadcast,
and the columns between them in the half-spines, which carry the
broadcast and reduction wires to the tiles and the ring control.

What the spares can repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change of the tile changes its one layout, which the top
places eight times, so every tile gets the change. Inside the tile, the
24 vertex elements and the 84 edge elements are copies of two modules
(``qdec_vertex`` and ``qdec_edge``). A fault in either module is in every
copy, and its repair needs the same cells 24 or 84 times over: one gate in
every edge element takes 84 cells, and one flip-flop in every vertex
element takes 24 of the tile's 25 spare flip-flops. The spares do not
cover such a fault, which needs a new layout.

The tile's spares serve the logic that exists once in the tile:

* the node (``u_tile_node``): the ``bc_*`` input registers and the
  command decode, the check stage controls, the reduction of the step
  limits and conflict flags, and the ``rd_*`` record registers;
* the links (``u_link``): the pointer phases and shadow captures and the
  trace token steps;
* the tile's own logic in ``qdec_tile``: the flip decode, the correction
  fold, the read data select, the enables of the weight, check and flip
  clock gates, and ``east_push_out``;
* a fix at the boundary of one element, such as a changed input of one
  vertex element's absorption select, one edge element's far endpoint or
  link flag, or one edge's qubit in the correction fold, which changes the
  connections of one copy and not its module.

Every unit of the top exists once, so the top's spares serve a change in
any of them.

Group pitch
~~~~~~~~~~~

A metal-only change adds wire that no timing run has seen, and the longest
such wire sets the timing margin that each level keeps for it. The plan
allows a connection from any cell to its nearest group. Inside the grid
that group lies at most (px + py) / 2 away in Manhattan distance, for
pitches px and py, from a point midway between four groups. The far side
of the group adds half its width and height (3.6 by 0.81 um in the tile,
4.4 by 0.81 um at the top). A change that needs more cells of one type
than its nearest group holds, or finds them taken by an earlier change,
takes them from the next group. Those longer connections lie outside the
margin, so that change must be timed by its own sign-off before it is
accepted.

``make spare-wire-delay`` times the connection at the slow corner with
``scripts/spare_wire_delay.tcl``. It writes a netlist in which each spare
output drives the input of a ``NAND2x1`` over a wire of the given length,
with the kit's resistance and capacitance per um of each layer
(``$FLOW_HOME/platforms/asap7/setRC.tcl``) in ten RC segments, and times
it in OpenSTA with the kit's SS libraries and sign-off's late derate of
5%. The added delay is the arrival at the ``NAND2x1`` output against the
same cells with no wire, on the worse edge, so it counts the driver's
larger load, the wire and the load's slower input. M2 has the largest RC
per um and gives the largest figures for every gate. Long connections are
driven by the x2 cells of a group (``BUFx2``, ``INVx2``, ``AND2x2``,
``OR2x2``), and the slowest of them, ``OR2x2``, sets the figure. Where the
spares stages of the build have run, the script also reads their logs and
measures the groups as built, from the point of the units' box that lies
farthest from every group. The report at commit 3f39d62
(``build/checks/spare_wire/report.txt``) gives:

=================================== =================== ===================
Figure                              Tile                Top
=================================== =================== ===================
Pitch, plan                         20.2 x 17.0 um      40.1 x 25.6 um
Longest connection, plan            20.8 um             35.5 um
Its delay, x2 driver on M2          18.0 ps             30.4 ps
Longest connection, as built        23.2 um             44.1 um
Its delay, x2 driver on M2          20.0 ps             37.7 ps
Its delay, x1 gate on M2            26.7 to 32.0 ps     50.9 to 59.2 ps
=================================== =================== ===================

The groups as built reach farther than the plan where the spares stage
moved a group off its grid point. In the tile the farthest point is the
south-east corner of the units' box, at (102.1, 1.1) um inside the
monitor's keep-out, because the group beside the keep-out stands west of
its grid point. At the top it is the north-west corner of the units' box,
at (1.1, 143.2) um at the west end of the spine. The margins follow the
larger, as-built figure. The setup goal at SS of each level is therefore at least
+10 ps and at least that delay: +20 ps for the tile and +38 ps for the
top, in modes ``func`` and ``shift``. A new connection can also make a
short path, so hold keeps +3 ps at SS and FF in both modes. The sign-off
configurations of both levels hold these as goals, and the targets check
holds flat timing to the same +20 ps of setup and +3 ps of hold (Layout
checks outside sign-off, Layout targets). The as-built figures follow the
placement. ``make signoff`` does not run ``make spare-wire-delay``, so the
release build has no report of its own. Run on that build's spares logs,
the script gives the figures of the table above at both levels, 23.2 um
and 20.0 ps in the tile and 44.1 um and 37.7 ps at the top, from the same
farthest points (records V05 and V06).

The +10 ps alone covers an x2 spare up to 11.5 um and an x1 gate up to
6.7 um on M2. A grid fine enough to keep every connection within it would
need a pitch near 9 um in the tile, about 110 groups or over 4% of its
cells, so the plan keeps about 1% of the cells as spares and raises the
margin instead.

The other outputs of a group are weaker. At the tile's longest connection
as built, a spare flip-flop adds 39.3 ps and the full adder's carry output
(``CON``) 47.2 ps on M2, and its sum output (``SN``) 124.7 ps on M4. A
load farther than 5 um from one of these outputs or from an x1 gate is
therefore driven through the group's ``BUFx2`` or ``INVx2``, whose delay
is part of the change's logic, and the sum output drives only a cell of
its own group.

The estimate leaves out:

* detours, since a routed wire is longer than the Manhattan distance,
  vias, and coupling to neighbouring wires;
* the driver of an existing net that a change taps. It takes the new
  wire, and an x1 driver then adds up to 32.0 ps in the tile at the
  longest connection as built, to every path through it;
* a spare gate put into an existing path, which adds two connections and
  the gate: a ``BUFx2`` put into a net 23.2 um from its x2 driver and
  23.2 um from its load adds 39.6 ps in the tile. Such a change needs the
  slack of its own paths;
* every corner other than SS, and hold beyond the +3 ps goal.

A spare flip-flop joined to a clock leaf adds load to that leaf. One
joined at the longest connection as built to a leaf of 37 sinks, the
median leaf of release 1.1.1's routed top, moves the leaf's sinks by
these amounts (the same report, on M4):

============ ================ ================
Leaf driver  Tile, 23.2 um    Top, 44.1 um
============ ================ ================
``BUFx4``    7.5 ps           13.1 ps
``BUFx8``    4.2 ps           7.1 ps
``BUFx12``   3.0 ps           5.3 ps
============ ================ ================

The integration guide gives the leaves that a spare flip-flop may join.
