Integration guide
=================

QDEC is a hardened block of 500 by 250 um in ASAP7 that decodes one
stabilizer type of a 7 by 7 surface-code patch at 1.0 GHz. You place it as
one macro, ``qdec_top``, once for each stabilizer type. It holds eight
copies of the hardened tile ``qdec_tile``, three SRAMs and the top's own
logic, and it takes its supply from a bump array over its whole area.
Inside each tile sits the chip's process and thermal monitor
``tile_monitor``, a black box whose layout you supply.

What the ports do is specified in the Interface chapter, and every budget
below is derived in the Top port budgets chapter.

Ports
-----

Every port sits on M6 at the west or east edge, level with the spine
between y = 107.0 and 143.0 um, except ``core_clk``, which is on M7 at the
middle of the north edge (x = 250 um). Each bus keeps its bit order.

A budget is the time that your side of the boundary takes of the clock
cycle: the input delay before an input, or the output delay after an
output. Budgets count from the mean clock arrival at the block's
registers, so the block's own clock insertion delay is already inside
them and inside the timing views. Every minimum delay is 0, so each side
holds its own hold margin. The block was closed with a
``BUFx4_ASAP7_75t_L`` driving every input and 2 fF on every output. If
your drivers are weaker or your loads larger, time the boundary with the
timing views rather than with these figures.

Syndrome ingress, ``core_clk``, west edge.

================== ===== ===== =============== ===========
Port               Dir   Bits  Budget, func    Budget, shift
================== ===== ===== =============== ===========
``syn_valid``      in    1     450 ps          4 ns
``syn_data``       in    64    450 ps          4 ns
``syn_ready``      out   1     400 ps          4 ns
================== ===== ===== =============== ===========

Correction stream, ``core_clk``, east edge.

================== ===== ===== =============== ===========
Port               Dir   Bits  Budget, func    Budget, shift
================== ===== ===== =============== ===========
``corr_valid``     out   1     400 ps          4 ns
``corr_data``      out   128   400 ps          4 ns
``corr_ready``     in    1     450 ps          4 ns
================== ===== ===== =============== ===========

Weight ring, ``ring_clk``, west edge.

================================================ ===== ===== ============ ===========
Port                                             Dir   Bits  Budget, func Budget, shift
================================================ ===== ===== ============ ===========
``ring_in``                                      in    8     10 ns        4 ns
``ring_shift``, ``ring_apply``, ``ring_capture`` in    1     10 ns        4 ns
``ring_out``                                     out   8     10 ns        4 ns
``ring_ready``, ``ring_done``                    out   1     10 ns        4 ns
================================================ ===== ===== ============ ===========

Clocks, resets and test.

================== ===== ===== ======= ======== ============================
Port               Dir   Bits  Clock   Edge     Budget
================== ===== ===== ======= ======== ============================
``core_clk``       in    1             north    see Clocks
``ring_clk``       in    1             west     see Clocks
``core_rst_n``     in    1     async   west     bounded to 1 ns in func, 4 ns
                                                in shift
``ring_rst_n``     in    1     async   west     as ``core_rst_n``
``scan_en``        in    1     static  west     held in each mode
``test_mode``      in    1     static  west     held in each mode
``scan_in``        in    45    either  west     200 ps (core chains) or 10 ns
                                                (ring chains) in func, 4 ns
                                                in shift
``scan_out``       out   45    either  east     as ``scan_in``
================== ===== ===== ======= ======== ============================

The budgets of ``syn_valid`` and ``syn_data`` (450 ps), of ``corr_valid``
and ``corr_data`` (400 ps) and of the ring ports in mode ``func`` (10 ns)
are the specification's. The others are derived in the Top port budgets
chapter.

Clocks
------

============== ============= ============== ===================================
Clock          Mode ``func`` Mode ``shift`` Relation
============== ============= ============== ===================================
``core_clk``   1.000 ns      10 ns          four times the 250 MHz sample clock
``ring_clk``   20 ns         10 ns          asynchronous to ``core_clk``
============== ============= ============== ===================================

The block was closed with 30 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% of on-chip variation on cells and wires. ``core_clk``
reaches the spine centre down the channel between ``u_tile1`` and
``u_tile2`` and feeds one balanced tree for the top's registers, the eight
tiles and the SRAMs. ``ring_clk`` has a small tree of its own. Drive each
clock from your tree into its pin. The timing views include the block's
insertion delay in every arc, so balance your tree against the views.

The three signals that cross between the clocks inside the block each pass
a three-stage synchronizer, and the block's own constraints bound those
paths. Your constraints can treat the two clocks as asynchronous.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. You can drive them
asynchronously to both clocks, since each passes its own three-stage
synchronizer. Hold each reset low for at least 100 ns, alone or together.
That is five ring cycles, enough for the ring domain's synchronizer, the
pipeline register to the tiles and the synchronizers of the apply
handshake in the other domain. The synchronizers sample on clock edges,
so both clocks must run while a reset is low.

``syn_ready``, ``corr_valid`` and ``ring_ready`` fall at the third edge of
their clock after the reset input falls, and ``ring_done`` one ring edge
later. Before those edges, and at power-up, they are not yet reset: a beat
or word offered at the first three edges after the fall is taken, and with
the resets low from time zero the four outputs are unknown until those
edges (``ring_done`` for up to four ring cycles, 80 ns). Ignore them for
that long, or hold your side of each handshake in reset until then. They
stay 0 until the logic behind them leaves reset, at the third edge of its
clock after the reset input rises; that is where a reset ends.

A beat offered in the first cycle after a core reset ends is taken as
usual. After a ring reset ends, ``ring_ready`` returns in the third ring
cycle, and a ``ring_shift``, ``ring_capture`` or ``ring_apply`` in the
first two is ignored. A core reset empties the window,
the syndrome history and the correction FIFO, and words not yet taken on
``corr_*`` are lost. It also sets every working weight back to 2, so you
must apply your weights again after every core reset. A ring reset clears
the ring control and ``ring_done``, and decoding goes on with the working
weights it has. The Interface chapter (section Resets) gives the outcome of
a reset in each phase of an apply.

Streams
-------

Both streams move one word in each ``core_clk`` cycle in which valid and
ready are both 1. A syndrome beat carries one round, with the stabilizer
outcomes in bits 39 to 0 (vertex ``i`` in bit ``i``, 24 vertices at 7 by
7), the round tag in bits 47 to 40 and the last-round flag in bit 48. A
correction word carries the data-qubit flips of one round from bit 0 up
(qubit ``row * 7 + col``, 49 bits at 7 by 7), its round tag in bits 88 to
81, the last-round flag in bit 89, the overflow flag in bit 90 and the
round's defect count in bits 96 to 91. The count is part of the design
from release 1.2 on, and in release 1.1.1 those bits read 0. Once
``corr_valid`` is 1 it holds, with ``corr_data``, until you take the word.
Correction words leave in round order. The Interface chapter (sections
Syndrome beat, Correction word and Streams) gives the full formats and
rules.

Weight ring
-----------

The ring is a chain of 680 stages of 8 bits in the ``ring_clk`` domain,
85 in each tile: a monitor stage followed by one stage per edge. It runs
from ``ring_in`` through ``u_tile0`` to ``u_tile7`` and back to
``ring_out``, which is the last stage of ``u_tile7``. A weight file
therefore lists the stages from the last stage of ``u_tile7`` back to the
monitor stage of ``u_tile0``. The ring stages have no reset.

To load a set of weights:

#. Wait for ``ring_ready`` to be 1.
#. Shift 680 values in on ``ring_in``, one in each ``ring_clk`` cycle with
   ``ring_shift`` at 1.
#. Raise ``ring_apply`` for one cycle in which ``ring_ready`` is 1.
   ``ring_ready`` then falls, and the ring holds still.
#. Wait for ``ring_done``. The working weights change at the next slide
   boundary of the core, and ``ring_done`` rises once the core has copied
   them. ``ring_ready`` returns four ring cycles after ``ring_done`` rises,
   when the core has dropped its acknowledge.

A slide in progress always finishes with the weights it started with.
While the decoder waits for rounds, every core cycle is a slide boundary,
so an apply to an idle decoder sets ``ring_done`` at the fourth ring edge
after the edge that takes ``ring_apply``: it is 1 from the fifth ring
cycle after the cycle of the request. The Interface chapter (sections
Weight ring and Shared resources) gives an apply together with a shift or
a capture, and an apply that meets the start of a decode.

To read the monitors, raise ``ring_capture`` for one cycle while
``ring_ready`` is 1. Each tile's monitor stage then loads its monitor's
code, and the edge stages shift if ``ring_shift`` is also 1. Shift the
ring out on ``ring_out`` to read the eight codes.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, at 0.7 V nominal.
It is fed from VDD and VSS bumps that alternate in a checkerboard on a
50 um array over the whole die, 10 columns by 5 rows, with the first row
and column 25 um inside the die edge. The bump in column ``i`` and row
``j`` is centred at (25 + 50i, 25 + 50j) um and is on VDD where
``i + j`` is even, so the south-west bump is VDD and each net has 25
bumps. Each bump was assumed to be a 20 um pad.

The block's top grid has straps of 1.6 um on M9 (vertical) and M8
(horizontal), repeating every 10 um for each net. VDD straps are centred
at 17.5 + 10k um and VSS straps at 22.5 + 10k um from the die origin, in x
on M9 and in y on M8, so every 20 um pad covers two straps of each net.
The M9 straps are the block's supply pins. The supply is fed at four
points on the two M9 straps of the bump's own net under each pad,
5 um either side of the bump centre in y:

====== ============================================================
Net    Feed points of the bump at (x, y)
====== ============================================================
VDD    (x - 7.5, y - 5), (x - 7.5, y + 5), (x + 2.5, y - 5), (x + 2.5, y + 5)
VSS    (x - 2.5, y - 5), (x - 2.5, y + 5), (x + 7.5, y - 5), (x + 7.5, y + 5)
====== ============================================================

That gives 100 feed points for each net. The power grid script writes
them for the die it builds, and the top's sign-off configuration lists
them as its power sources. If your bumps or pads differ from this array,
the drop figures of the block do not hold for your chip.

The static drop limit is 3% per rail at 1.25 times the peak workload's
power, which is 2.4% at the workload's own power. The block shares it as
2.1% for the top, from the feed points to the tile pins, and 0.3% inside
each tile. Each SRAM counts 4 mW. The limit counts from the feed points,
so the drop in your package and bumps comes on top of it.

The peak workload is the case ``workload`` of ``tests/cases``, written by
the reference model (``workload_case()`` in ``model/make_cases.py``): a
burst in which every other vertex of the window is a defect. The
testbench plays it in ``+test=workload +short`` and prints
``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` around the first 400
cycles of its decode, which the power runs of both levels average over.
To get activity for your own power analysis, run the bench on the netlist
with those plusargs and record switching activity between the two times,
as the Power section of the specification describes.

At that power, release 1.1 (commit 2c8e2d9, runs R08 and T06) reads a
static drop of 1.879% on VDD and 1.990% on VSS at the top (63.9 mW with
its eight tiles of 4.50 mW and three SRAMs of 6.82 mW each) and 0.194% and
0.253% inside a tile. Release 1.0 read 2.004% and 2.021% at the top
(85.2 mW) and 0.152% and 0.246% in a tile (7.12 mW). ``make ir-maps`` draws
the drop of each rail and level at 1.25 times that power, with the feed
points and the worst point marked, and writes the table
``doc/ir_drop.rst``. The worst drop at 1.25 times anywhere is the top's
own, 2.488% on VSS beside the history SRAM. The two levels' drops add at
each tile's supply pins, and the worst combined drop there is 1.119% on
VDD and 0.969% on VSS, against 3%. The page also gives the grid's
headroom: the tiles could draw 5.42 mW each before any rail misses 3% at
1.25 times, and 4.74 mW before the top's own 2.1% share at 1x, both lower
bounds. The figures rest on the typical-only SRAM models and are
estimates to that extent.

Layers
------

============ ================================= ===============================
Layer        Tile                              Top
============ ================================= ===============================
M1           cells and supply rails            cells and rails in the spine
M2           signals and supply rails          signals and rails in the spine
M3           signals                           signals
M4           signals, link pins                signals
M5           signals, supply straps,           signals, straps in the spine
             spine-facing pins                 and over the SRAMs
M6           signals, link pins, supply        signals, straps in the spine,
             straps (the tile's supply pins)   port pins
M7           not used                          signals, ``core_clk`` pin,
                                               straps over the whole die
M8, M9       not used                          supply straps only, over the
                                               whole die
============ ================================= ===============================

Tiles route signals on M2 to M6 and the top on M2 to M7, with clocks on
M4 and above. M8 and M9 carry power only. Because the straps cover the
whole die, the block's abstract blocks M1 to M9 over its full outline.
Your signals cannot cross the block and reach it only at its edge pins.
V9 and the Pad layer above M9 are left to your bumps.

In both abstracts ``core_clk`` and ``ring_clk`` are ``USE CLOCK``, as the
timing views mark them as clocks. The flow sets the signal type of every
clock port in the database before it writes an abstract, and ``make
handoff`` fails if a pin that a level's timing view marks as a clock is
not ``USE CLOCK`` in that level's abstract. On the layouts of release 1.0
the tile's abstract, which the top reads, differs from release 1.0's own
only in those two lines, and the tile's timing views are unchanged.

Release 1.3 is a new layout of both levels that keeps release 1.1.1's
pins at both levels. The ``PIN`` sections of both LEF files equal those of
release 1.1.1's build, all 1,259 pins of the tile and all 315 of the top,
with an empty difference (record V06). The tile's pin script places every
pin by rule. The top's draws each pin in the slot that it has in release
1.1.1's abstract (Top floorplan chapter, section Pins), so a chip
floorplan made for the top of release 1.1.1 or 1.2 fits release 1.3
unchanged. A metal-only change keeps the pins.

The first release build of 1.3, commit 4a24a8d (record V05), left the
top's slots to the pin placer, which moved 76 of the 315 pins along their
edges: the 64 bits of ``syn_data``, 0.384 um higher, and twelve single
pins. Release 1.3 now stands at a later commit with the old slots, and the
abstract of 4a24a8d must not be used.

Keep-outs
---------

Each tile keeps a 12 um square free for the monitor. In the tile's own
frame it is the south-east corner, next to the spine-facing edge. The
lower row of tiles is turned by 180 degrees, so there the keep-out is in
the tile's north-west corner, which again faces the spine. These are the
monitor outlines in the block's frame, from the placed databases:

============ =========== ============================================
Tile         Orientation Monitor outline (um)
============ =========== ============================================
``u_tile0``  R0          (120.228, 145.080) to (132.228, 157.080)
``u_tile1``  R0          (232.932, 145.080) to (244.932, 157.080)
``u_tile2``  R0          (345.636, 145.080) to (357.636, 157.080)
``u_tile3``  R0          (458.340, 145.080) to (470.340, 157.080)
``u_tile4``  R180        (367.764, 92.872) to (379.764, 104.872)
``u_tile5``  R180        (255.060, 92.872) to (267.060, 104.872)
``u_tile6``  R180        (142.356, 92.872) to (154.356, 104.872)
``u_tile7``  R180        (29.652, 92.872) to (41.652, 104.872)
============ =========== ============================================

The block's GDS holds empty cells for the three SRAMs (``fakeram_256x64``,
``fakeram7_128x64``, ``fakeram_256x128``) and for the monitor. Merge the
layouts of these macros under the same cell names before you run DRC and
LVS on the chip.

Test
----

Every flip-flop that the function uses, except the reset synchronizers, is
a scan flip-flop on a chain, and each chain has one clock. There are 45
chains. Tile ``t`` owns chains ``5t`` to ``5t+4``, the last of them on
``ring_clk``. Chains 40 to 43 are the top's ``core_clk`` chains and chain
44 its ``ring_clk`` chain. Every clock gate is the kit's ICG cell with its
test enable on ``scan_en``. The spare flip-flops are in no chain until a
metal-only change uses them (section Metal-only changes).

======================== ========== ================ ================ ========
Chains                   Clock      1.1.1 and 1.2    1.3              Inverts
======================== ========== ================ ================ ========
``5t`` to ``5t+3``       core_clk   1,472 to 1,474   1,472 to 1,474   no
``5t+4``                 ring_clk   681              681              no
======================== ========== ================ ================ ========

The lengths are those of the routed netlist, traced and shifted by the
project's scan shift check. Chain ``5t+2`` has 1,474 flip-flops and the
other three ``core_clk`` chains 1,472 each. In every release from 1.1.1 on
the longest chain takes 1,474 shift cycles, 14.7 us at 100 MHz.

The top's chains differ by release. Release 1.2 added the 60 flip-flops
of the defect count to chains 40 to 42, in pairs, so that no chain changed
its polarity. Release 1.3 builds the count with the rest of the top and
stitches every chain anew, so its lengths are those of its own build. A
tester program must take the lengths of the release that it tests.

======= ========== ======= ======= ======== ========
Chain   Clock      1.1.1   1.2     1.3      Inverts
======= ========== ======= ======= ======== ========
40      core_clk   913     925     928      no
41      core_clk   911     941     926      no
42      core_clk   911     929     926      no
43      core_clk   911     911     926      no
44      ring_clk   9       9       9        no
======= ========== ======= ======= ======== ========

The top's five chains hold 3,715 flip-flops in release 1.3, as in release
1.2, which is 60 more than in release 1.1.1, the flip-flops of the defect
count. No chain inverts.

To shift, hold ``test_mode`` and ``scan_en`` at 1, both resets at 1 and
every functional input still, and clock ``core_clk`` and ``ring_clk``
together at 10 ns. ``test_mode`` bypasses the reset synchronizers, so in
this mode the raw resets reach the logic directly and are timed as
ordinary inputs. In mode ``func`` both controls must be 0. The block is
constrained and signed off in these two modes only, so capture is not
timed at speed.

Metal-only changes
------------------

From release 1.3 the tile and the top carry groups of spare cells for a
later repair of the function that changes only the metal layers. The
specification's Top floorplan chapter (section Spare cells) lists each
group's cells, the grid and the units that the groups lie beside, and the
changes that the tile's spares can and cannot repair. Until a change uses
them, every spare input is tied low, every output is open, and the spare
flip-flops are on no clock net and in no chain. A change of the tile
reaches all eight tiles, because the top places one tile layout eight
times.

A change uses the spares in this way:

#. Take the cells from the group nearest the logic that changes. The
   longest such connection is 23.2 um in the tile and 44.1 um at the top
   as built, and each level's setup goal at SS keeps room for one of them
   driven by an x2 spare: +20 ps in the tile and +38 ps at the top (Top
   floorplan, Group pitch). Where the nearest group lacks a cell, take it
   from the next group. Its connections then lie outside that margin, and
   the change must show their slack in its own sign-off.
#. Drive every connection longer than 5 um from one of the group's x2
   cells (``BUFx2``, ``INVx2``, ``AND2x2``, ``OR2x2``). Put the group's
   ``BUFx2`` or ``INVx2`` behind an x1 gate, a spare flip-flop or the full
   adder's carry output whose load lies farther than that, and use the
   full adder's sum output only within its group.
#. Take each input that the change uses off its tie net and connect it.
   Inputs that the change does not use stay on their tie cells.
#. Route the new connections with every cell in its place, and sign the
   changed level off again, with flat timing across both levels and the
   targets check.

A spare flip-flop that a change uses is clocked and scanned like every
other flip-flop. The change connects its ``CLK`` to a clock leaf of the
clock of the logic that it joins, close to that leaf's sinks, since a
metal-only change cannot add a clock buffer. It connects ``SE`` to the
nearest ``scan_en`` net and stitches the flip-flop into a chain of the
same clock. To do that it cuts one link of the chain, the wire from one
flip-flop's output to the next one's ``SI``, and joins the first
flip-flop's output to the spare's ``SI`` and the spare's ``QN`` to the
second one's ``SI``. The chain then grows by one flip-flop. Every scan
flip-flop of the kit inverts, because it has only the ``QN`` output, so
one added flip-flop also turns the chain's polarity. Stitch spare
flip-flops in pairs, or take a spare ``INVx2`` into the link, and give the
chain's new length in the tables of section Test. Full scan thus holds for
every flip-flop that the function uses: a spare flip-flop holds no state
until a change uses it, and the change that uses it puts it on a chain.

A spare flip-flop never joins:

* a leaf that clocks a port register of the spine, that is a register
  that drives a tile's ``bc_*`` inputs or takes a tile's ``rd_*`` outputs,
* a net that reaches a tile's clock pin, such as the net of a delay buffer
  on a tile's ``core_clk`` pin.

The spine's port registers and the tiles' port registers must stay within
15 ps of each other at the slow corner at every tile, release 1.3's own
target inside the specification's 20 ps, and a sink added to one of those
nets moves one side of that gap. The flow built the trees to meet it (Top
floorplan, Port register skew). In release 1.2 three added sinks on a
leaf that also clocked spine port registers moved ``u_tile7`` from 15.2 to
21.6 ps (record E01), and release 1.2 found its 348 spine port registers,
on 42 leaves, by tracing the logic from every tile's ``bc_*`` and ``rd_*``
pins to the first flip-flops. The flow of release 1.3 moves some of them
to other leaves, so the leaves of release 1.2 do not hold for it. The
leaves of release 1.3, traced in the same way on the routed top of the
release build (record V06), are 46 of the top's 134 ``core_clk`` leaves.
They are the nets ``clknet_leaf_N_core_clk``, driven by
``clkbuf_leaf_N_core_clk``, for these N:

    21, 22, 24, 25, 26, 30, 31, 33, 34, 35, 37, 38, 40, 41, 43, 47, 49, 51,
    52, 56, 63, 73, 76, 78, 79, 81, 82, 83, 84, 87, 88, 89, 91, 93, 94, 95,
    103, 104, 105, 106, 107, 108, 109, 110, 112, 113

A leaf's number names it in the layout of release 1.3 only, and the list
of the first release build of 1.3 (commit 4a24a8d) does not hold for it.
In the tile the port registers sit on the subtree behind the buffer
``port_clock``. A
leaf of that subtree, or any other leaf that clocks the tile's own
``bc_*`` or ``rd_*`` registers, moves the port registers of all eight
tiles at once, and the same 15 ps holds.

Any other leaf may take a spare flip-flop, and the change checks the
leaf's added load against the same 15 ps. One spare flip-flop at the
longest connection from a leaf of 37 sinks moves those sinks at SS by
3.0 ps behind a ``BUFx12`` and 7.5 ps behind a ``BUFx4`` in the tile, and
by 5.3 and 13.1 ps at the top (Top floorplan, Group pitch), so pick a leaf
near the flip-flop and with a strong buffer.

Hand-off views
--------------

Release 1.3 hands over both levels from ``build/handoff``, which ``make
handoff`` writes from the routed databases of the same build, with the
defect count in the top. A chip that needs no defect count can keep the
hand-off of release 1.1.1, in which bits 96:91 read 0 and every other bit
and port behaves as in the later releases.

``make handoff`` writes the views into ``build/handoff`` from the routed
databases as they stand, with a folder for each level (``qdec_top``,
``qdec_tile``) and one for the monitor (``tile_monitor``). It needs the
sign-off runs of both levels in the same build, because it hands over
their extraction and checks the constraints against their timing, so
``make signoff`` runs it last. It fails if any file is missing or empty,
if a database changed while the views were written, or if a check below
fails. ``manifest.json`` gives each file's
SHA-256, its corner, its source and the commit it came from, with
``dirty`` after the commit where the tree had changes that were not
committed, and the reference pins of each constraints file.
``SHA256SUMS`` holds the same digests for ``sha256sum -c``.

==================== ================================================ ==================
File                 Content                                          Corner
==================== ================================================ ==================
``qdec_top.gds``     layout, with empty SRAM and monitor cells
``qdec_top.lef``     abstract
``qdec_top_slow``    timing view (``.lib``)                           slow, estimate
``qdec_top_typical`` timing view (``.lib``)                           typical
``qdec_top_fast``    timing view (``.lib``)                           fast, estimate
``qdec_top.v``       routed netlist, tiles as ``qdec_tile``
``qdec_top.spef``    parasitics of the top's own wires                all three
``qdec_top.*.sdc``   constraints, one file for each mode and corner   slow, typical, fast
                     (``qdec_top.func.slow.sdc``)
``qdec_tile.gds``    tile layout, with an empty monitor cell
``qdec_tile.lef``    tile abstract
``qdec_tile_*.lib``  tile timing views, one for each corner           slow, typical, fast
``qdec_tile.v``      routed tile netlist
``qdec_tile.spef``   parasitics of the tile                           all three
``qdec_tile.*.sdc``  tile constraints, one file for each mode and     slow, typical, fast
                     corner
``tile_monitor.lef`` monitor abstract
``tile_monitor_*``   monitor timing views (``.lib``)                  slow, typical, fast
``tile_monitor.sv``  monitor simulation model
``integration.rst``  this guide
==================== ================================================ ==================

The corners are those of the kit's libraries: slow is SS at 0.63 V and
100 C, typical is TT at 0.7 V and 25 C, and fast is FF at 0.77 V and 0 C.
Setup was signed off at the slow corner and hold at the slow and fast
corners, so use the slow views for setup, the slow and fast views for
hold, and the typical views for power and nominal timing. Each Liberty
view was written in a session that loaded its own corner alone, from
constraints without a driving cell on the clock pins, with the scan
controls left free so that the view holds the arcs of both modes.

The SRAM timing views of the kit are typical only. The top's slow and fast
views therefore rest on typical SRAM timing, derated by 10% each way, and
are marked as estimates, as is every timing figure of the top at those
corners. The top's typical view uses the SRAMs at their own corner.

Each SPEF is the extraction that sign-off timed. The kit has a single set
of extraction rules, so each level has one SPEF at that one RC corner,
and the same file serves the slow, typical and fast corners. No minimum
or maximum RC corner exists for it. To time the
block flat, read the top's SPEF and then the tile's SPEF once for each
instance ``u_tile0`` to ``u_tile7``, with the tile's netlist linked in
place of its timing view. Fill, decap and tap cells have no timing view.

The top's views already contain the tiles, so you need the tile's views
only to time the block flat or to look inside it.

Constraints
-----------

Each level has one constraints file for each mode and corner. The files
are plain SDC, source no other file and need no helper. Use each at its
own corner, with the netlist, the SPEF and that corner's libraries. The
times are in ps and the loads in fF.

Port budgets count from the mean clock arrival at the block's registers.
Each port delay is therefore given against the clock pin of the register
nearest that mean (``-reference_pin``), and every clock is propagated. The
register and its insertion delay change with the corner, so each corner
has its own file. A delay on the clock alone would fold in an insertion
delay that differs by 76 ps between the slow and fast corners at the tile,
far more than the tile's 9.3 ps of hold slack at the fast corner.

``make handoff`` writes the files from the routed layout. For each level,
mode and corner, an OpenROAD session reads the routed DEF, that corner's
libraries and sign-off's extraction, sources the flow's constraints of
the mode with the sign-off environment's clock arrival helper, and takes
the pin that the helper chose for each clock. The same constraints are
then replayed without a timer and written out command by command, with
their comments and object queries as they stand in the flow's files and
the chosen pin in every port delay. A query with a filter is written as
the port names it matched, because filters name attribute values of
OpenSTA (``direction == output``) that other timers spell otherwise. Each
file's header names its pins.

The pins and their insertion delay (midway between early and late) on
the layouts of release 1.1 (commit 2c8e2d9) are below. Both modes give the
same pins.

=========== ============ ======== ============================================ ==========
Level       Clock        Corner   Reference pin                                Arrival
=========== ============ ======== ============================================ ==========
qdec_tile   ``core_clk`` slow     ``g_vertex[4].u_vertex.node[7]$_DFFE_PP_``   203.1 ps
qdec_tile   ``core_clk`` typical  ``g_vertex[8].u_vertex.node[0]$_DFFE_PP_``   148.9 ps
qdec_tile   ``core_clk`` fast     ``g_vertex[0].u_vertex.node[2]$_DFFE_PP_``   118.1 ps
qdec_tile   ``ring_clk`` slow     ``g_ring[1].u_ring_stage.q[1]$_DFF_P_``      142.3 ps
qdec_tile   ``ring_clk`` typical  ``g_ring[70].u_ring_stage.q[6]$_DFF_P_``     105.9 ps
qdec_tile   ``ring_clk`` fast     ``g_ring[79].u_ring_stage.q[2]$_DFF_P_``     85.0 ps
qdec_top    ``core_clk`` slow     ``u_ctrl.defects[114]$_SDFFE_PP0P_``         413.0 ps
qdec_top    ``core_clk`` typical  ``u_ingress.beat_q[46]$_DFF_P_``             305.4 ps
qdec_top    ``core_clk`` fast     ``u_ctrl.defects[10]$_SDFFE_PP0P_``          243.9 ps
qdec_top    ``ring_clk`` slow     ``u_ring_ctrl.frozen_q$_SDFF_PP1_``          409.2 ps
qdec_top    ``ring_clk`` typical  ``u_ring_ctrl.frozen_q$_SDFF_PP1_``          305.5 ps
qdec_top    ``ring_clk`` fast     ``u_ring_ctrl.frozen_q$_SDFF_PP1_``          245.8 ps
=========== ============ ======== ============================================ ==========

Each pin is the ``CLK`` pin of the named register.

``make handoff`` then checks every file (``make handoff-check``). OpenSTA's
``sta`` reads the hand-off netlist, the SPEF, the corner's libraries and
the file, and refuses any file that the constraints source from outside
their own folder. The slack of every setup and hold endpoint is compared
with sign-off's own session of the same mode and corner in the same
build, along with the worst slack overall and that of each class of
path (input to register, register to register, register to output). Both
sessions read the same netlist, parasitics and libraries, so only the
constraints can differ, and every figure must agree within 0.1 ps. The
check fails on a missing report, an endpoint that only one side times,
a session that stops before its last figure, and any warning of the
timer other than the libraries' own and those for the fill, decap and
tap cells, which have no timing view.

On the layouts of release 1.1 (commit 2c8e2d9, the hand-off of ``make
signoff`` in runs R08 and T06), ``make handoff-check`` gave these worst
slacks, each the same in sign-off and in the plain timer. No endpoint of
the twelve sessions differed by more than 0.01 ps.

=========== ====== ======== ============ ============
Level       Mode   Corner   Setup (ps)   Hold (ps)
=========== ====== ======== ============ ============
qdec_tile   func   slow     3.40         23.72
qdec_tile   func   fast     173.78       9.25
qdec_tile   shift  slow     83.74        23.72
qdec_tile   shift  fast     173.78       9.25
qdec_top    func   slow     74.33        20.98
qdec_top    func   fast     341.84       8.32
qdec_top    shift  slow     743.87       20.98
qdec_top    shift  fast     854.14       8.32
=========== ====== ======== ============ ============

The typical corner agreed as well. ``make handoff-check-selftest`` shows
the check failing on bad input: release 1.0's constraints as they were
handed over, which source the helper; the slow corner's file timed at the
fast corner; every port delay on the clock alone; a minimum delay of
5 ps on the ``bc_*`` inputs; and a reference pin that the netlist does
not have.

Sign-off reads its own copies of the kit's register libraries, in which
the arcs of the clock gate cells (``ICGx*``) lack the condition
``(ENA) + (!ENA * SE)``. The writer and the check read the same copies.
In a run of the check on the same layouts with the kit's libraries as
shipped, mode ``func`` timed the same, but in mode ``shift``, where
``scan_en`` is held at 1, the timer left 7,892 of the tile's 13,834 setup
endpoints untimed, the helper chose other pins, and the tile's worst hold
slack at the slow corner read 29.33 ps against sign-off's 27.45 ps. Time
mode ``shift`` with the condition removed if your figures are to match
sign-off's.

The monitor
-----------

``tile_monitor`` is a black box of 12 by 12 um in the ``ring_clk`` domain.
The tile's layout is built around its abstract, so your monitor must keep
the same size, pins, pin shapes and supply pin heights. A monitor with a
different abstract needs a new tile layout.

================== ===== ===== ======================================================
Pin                Dir   Layer Shape in the monitor's frame (um)
================== ===== ===== ======================================================
``clk``            in    M3    x 2.520 to 2.538, y 11.7 to 12.0 (north edge)
``code[k]``        out   M3    x 3.240 + 0.72k to 3.258 + 0.72k, y 11.7 to 12.0
``VDD``            inout M6    x 0 to 12, y 6.144 to 6.432
``VSS``            inout M6    x 0 to 12, y 5.760 to 6.048
================== ===== ===== ======================================================

The abstract obstructs M1 to M4 from y = 0 to 11.6 um, which leaves the
pin band along the north edge, M5 over the whole outline, and M6 over the
whole outline except the band of the supply pins (y = 5.68 to 6.512 um).
Your layout must use no layer above M6, because the top routes M7 over the
tiles.

The timing views model ``code[7:0]`` as outputs launched by the rising
edge of ``clk``, with no check at ``clk`` and no power. ``clk`` loads
0.6 fF and accepts a transition of up to 320 ps. ``code`` drives at most
46.08 fF.

========= ==================== ============================================
Corner    Conditions           ``clk`` to ``code``, 5 ps and 0.72 fF to
                               160 ps and 46.08 fF
========= ==================== ============================================
slow      SS, 0.63 V, 100 C    62 to 176 ps
typical   TT, 0.7 V, 25 C      42.2 to 119.7 ps
fast      FF, 0.77 V, 0 C      32.2 to 91.5 ps
========= ==================== ============================================

In each tile the instance ``u_monitor`` takes the free-running
``ring_clk`` on ``clk``, and its ``code`` feeds the tile's monitor stage,
which loads it on a ``ring_clk`` edge when you capture. In the routed
tile that path has 19.77 ns of setup slack at the slow corner and 50.6 ps
of hold slack at the fast corner with the clock-to-output of the views,
so any clock-to-output from 0 to about 19 ns meets both checks. The
monitor stage has no synchronizer. A monitor whose code changes other
than on the rising edge of ``clk`` must hold it stable around the capture
edge.

The monitor is placed at (91.620, 1.080) um in the tile's frame,
orientation R0, in the south-east corner of the tile's core, with its pins
facing north into the tile. Its east edge lies 6 nm inside the core,
because the clock pin is put on an M3 track. In the lower row it is turned
with its tile, so its pins face south, again into the tile. The database
holds no placement or routing blockage of its own around the monitor. The
monitor's obstructions keep the tile's cells and wires out of its outline,
and the rows are cut at that outline with no halo, so standard cells may
abut it on the west and north. The tile's M6 supply straps are laid at the
heights of the monitor's supply pins and run on into them. The tile's
link pins on the east and west edges start 1 um above the keep-out, and
its spine-facing pins stop 1 um west of it.

The simulation model ``tile_monitor.sv`` registers a code on every rising
edge of ``clk``. The code is the one that the testbench has set for the
monitor's tile in ``qdec_tb_pkg::monitor_code``, and the tile is found from
the ``u_tileN`` in the instance path. A monitor outside a tile drives
unknowns. The model needs the testbench package to compile, so replace it
with your monitor's own model, with the same ports, when you simulate the
chip. Synthesis and the RTL see the monitor as a stub with its ports only.

Open items
----------

What is still open is listed in the sign-off pending list
(``signoff/pending``) and in Mutants the bench misses. Those lists are the
current ones, and this summary is only their state when this guide was
written:

* the block has about 1.6 times the requirements' estimate of placed
  cells (345,815 against about 214,000), which the Sizes chapter of the
  specification derives from its parts,
* a few mutants of the tile and the top survive the sign-off test list,
  each with its cause and the test that would catch it.

The hand-off itself has these limits:

* the top's slow and fast timing views are estimates, because the SRAMs
  have typical views only,
* each SPEF is at the kit's single RC corner,
* the timing views were written with the router's own extraction, while
  the SPEF is sign-off's, so a timing view and the netlist with the SPEF
  can differ by a few picoseconds,
* mode ``shift`` times like sign-off only with its copies of the register
  libraries (see Constraints),
* the GDS files hold empty cells for the SRAMs and the monitor.
