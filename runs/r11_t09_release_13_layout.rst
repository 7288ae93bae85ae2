R11 and T09: layouts of release 1.3
===================================

Release 1.3 lays out both levels anew with release 1.2's function, spare
cell groups and margins of its own. This record follows the series of
layouts that led to the release commit 4a24a8d, all built in one
integration build folder at the fixed build thread count of 8, from the
commit or working tree named in each row. Figures are the router's
(flow), the flat timing check's (flat, both levels, SS unless marked) and,
where named, a sign-off run with ``--only`` or a whole sign-off run on the
same build. The release build of the same commit is record V05.

Start
-----

Commit 5e75df5 folds release 1.2's model, RTL and bench patches into the
sources and writes the cases with the patched model. The bench and every
case then equal the lock of release 1.3. The top's first layout on these
sources, before any change of this release, had setup at SS of +72.9 ps
(flow) and a port register skew at SS of 13.0 to 26.6 ps per tile (flat),
against release 1.3's 15 ps. The tile was release 1.1.1's.

Layouts
-------

========================================== ========= ========= ========= =============== ===============
Layout                                     Flat SS   Flat SS   Flat FF   Port register   Tile setup SS
                                           setup     hold      hold      skew, SS        (sign-off)
========================================== ========= ========= ========= =============== ===============
1. Spares, link split 0.37 / 0.48 ns       +33.1     +21.0     +3.8      16.4 to 22.9    (flow +30.3)
2. Tile port subtree, top leaf moves       +30.6     +9.0      -0.6      8.3 to 14.3     +19.2
   on routes, delay buffers by skew
3. Top hold margin 6 to 10 ps              +30.6     +19.7     +5.1      9.2 to 14.1     +19.2
4. Link split 0.35 / 0.50 ns               +45.4     +9.2      +6.4      7.0 to 10.2     +24.6
5. Tile synthesized area first, tile       +41.8     +23.0     +7.9      10.5 to 11.8    +36.4
   setup repair to 25 ps (commit 4a24a8d)
========================================== ========= ========= ========= =============== ===============

Slack in ps, skew in ps over the eight tiles.

Spare cells
-----------

The spare stage (``flow/common/spares.tcl``) runs between global
placement and repair at both levels. Its first build left the spare
flops' clock pins open, since they are clock-type inputs, and the flat
timing check stopped on them at linking; they are tied with the other
inputs since commit 4f0e87a. The open outputs of the spares then counted
as 436 unannotated drivers a tile against the check's 1% (376), and the
check leaves them out since commit 8d0c9dc, with their count in its log.
The router's own clock checks count the unclocked spare flops, so every
stage after the spares checks its clocks and endpoints itself
(``flow/common/check_clocks.tcl``). In the release commit the tile holds
375 spares and 75 tie cells in 25 groups, the top 384 spares and 72 tie
cells in 24 groups; the targets check finds every group complete, fixed,
tied and open, none in the keep-out, a tile or an SRAM, and none on a
clock net or a chain.

Port register skew
------------------

Layout 1 missed 15 ps at every tile. Flat timing showed two causes. The
tile's 169 port registers sat on leaves whose arrivals spread by 19.5 ps,
nested two levels deep under other leaves, and the spine registers that
meet the tiles spread by 15.5 ps in the west half and 12.8 ps in the east
half. The tile's delay buffers, sized on global routes, also missed their
aim by 5 to 14 ps once extracted. The clock subtree of the tile's port
registers (a buffer inserted before the tree is built, without gate
copies) brought their spread to 8.4 ps; leaf moves of the spine's port
registers, tried on new routes and extracted wires, brought theirs to 13
ps; and sizing each delay buffer on new routes against the skew itself,
not the mean arrival, centred the two. Layout 5's leaf moves take the
tile's port subtree, whose leaves are named after its root, and give a
spread of 8.6 ps.

The leaf moves at the top changed hold on spine paths after routing.
Layout 2 missed flat hold at FF by 0.6 ps on ``scan_in[44]`` to
``u_ring_ctrl.request_q`` (+6.7 ps in the top's own timing), which the
clock ECO's repair with a margin of 10 ps in place of 6 ps mended.

Tile setup and size
-------------------

The split of the link cycle moved 30 ps of the cycle from the sending to
the receiving tile, since the receiving tile's link inputs set release
1.2's tile at +3.4 ps while its link outputs had some 76 ps. Synthesis
reads the tile's constraints, so the split also redraws the tile's
netlist. A sign-off run of layout 2 gave +19.2 ps at
``east_grown_in[40]`` to ``g_edge[48].u_edge.limit[0]``, below the tile's
20.0 ps goal, with over 190 ps left on the link outputs, so layout 4 moved
20 ps more. Its netlist came out at 33,606 cells and 4,764.5 um2, 55.19%
of the core against 54% within 1%, and the tile's placed cells without
the spares at 37,533 against 37,500. Layout 5 synthesizes the tile with
area weighed first, since its outline is fixed: 33,174 cells, 4,744.2 um2
and 54.96%, with 37,146 placed cells without the spares. Setup repair to
25 ps in place of 10 ps then kept the tile's setup, +36.4 ps at SS in a
sign-off run of the timing checks, with hold at FF +8.1 ps; the top gave
+92.6 ps and +10.3 ps in the same run. The floorplan check read 55.1% on
layout 5, one row short of the core, since a row of one site gives no
step in y; it measures the rows' height since commit 4a24a8d.

Sign-off runs on these builds
-----------------------------

A whole sign-off run of layout 4's tile passed every check but
``record``, whose figures the release build renews; the top's passed
every check but ``levels``, which read that tile report's FAIL, and
``record``. Its mutant draw kept release 1.2's survivors 1, 3 and 6. The
``goals`` check holds the margins of release 1.3 from the release build
on (record V05).

What this record does not show
------------------------------

The flat figures of layouts 1 to 4 come from their own builds, which the
next layout replaced; only the release commit's build is kept, as V05's
clean build. The sign-off runs named here were runs of work in progress,
and their folders are not kept.
