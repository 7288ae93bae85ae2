QDEC specification
==================

QDEC decodes one stabilizer type of a rotated surface-code patch by
minimum-weight perfect matching over a sliding window of eight syndrome
rounds. It is one of the two matching decoders of a qubit control
processor, and you instantiate it once per stabilizer type. Syndrome
rounds arrive on a 64-bit stream, and the data-qubit flips of every
committed round leave on a 128-bit stream towards the Pauli-frame tracker.

The block is built in ASAP7 at 1.0 GHz as two levels. The hardened tile
``qdec_tile`` holds one round of the window's matching graph and is placed
eight times. The top ``qdec_top`` holds the window and blossom controller,
the reduction tree, the streams, the weight ring control and three SRAMs.

Further chapters give the details that verification needs:

* Interface: ports, stream formats and the rules seen from outside.
* Tile command set and dual phase: what a tile does with each command.
* Primal phase: the controller's algorithm, records and tie-breaking.
* Units and their interfaces: the RTL modules and the top's internal
  handshakes.
* Floorplan, tile port budgets and top port budgets.
* Design review: the cases that shaped this specification.

Sizes
-----

The patch has ``PATCH_ROWS`` by ``PATCH_COLS`` data qubits, each 7 or 9,
set in ``qdec_pkg``. A committed generator writes the graph tables of all
four sizes into ``qdec_graph_pkg``, and the RTL works at any of them. The
build uses 7 by 7, which after the first synthesis was the size nearest
the first estimate of 25,000 cells per tile (run S01).

========== ======== ====== ========== ======== ========== ====== ==========
Patch      Vertices Space  Boundary   Time     Diagonal   Edges  In use
========== ======== ====== ========== ======== ========== ====== ==========
7 by 7     24       35     8          24       17         84     yes
7 by 9     32       49     8          32       24         113
9 by 7     30       45     10         30       22         107
9 by 9     40       63     10         40       31         144
========== ======== ====== ========== ======== ========== ====== ==========

The rows come first, so a 9 by 7 patch has ``PATCH_ROWS`` = 9. Time-like
and diagonal edges reach the next round, which makes 41 cross-round edges
per tile at 7 by 7.

The code distance is the smaller of the two patch dimensions. A 9 by 9
patch corrects any four faults in the window, and the 7 by 7 patch in use
corrects any three. A 9 by 7 or 7 by 9 patch corrects any three faults
along its shorter dimension.

Cells of the tile
~~~~~~~~~~~~~~~~~

The cell counts below are taken from the build of commit 568976c, in the
synthesized netlist and in the final routed netlist of each level.
Taps, end caps, fill and decap are left out, and so are the macros (the
monitor, the tiles and the SRAMs). Flip-flops and clock gates keep their
RTL instance names through layout, so they are counted by name and grouped
by module instance. The synthesized netlist leaves its logic cells
unnamed, so each one is counted with the group whose register inputs it
reaches first through logic. The adder and compare of an edge check
therefore count with the edge element, and the choice of an absorption
candidate with the vertex element.

=============================== ====== ========== ======= ======== =======
Part                            Number Flip-flops Clock   Logic    Cells
                                       each       gates   cells    in all
                                                  each    each
=============================== ====== ========== ======= ======== =======
Vertex element (``u_vertex``)   24     114        2       293      9,822
Edge element (``u_edge``)       84     19 or 17   0       133      12,728
Node (``u_tile_node``)          1      509        0       6,527    7,036
Links (``u_link``)              1      1,050      4       1,138    2,192
Ring stages                     85     8          0       16 in    696
                                                          all
Resets, index and weight gates  1      15         8       29       52
Tile                                   6,570      60      25,896   32,526
=============================== ====== ========== ======= ======== =======

A vertex element holds its defect flag, the 12-bit grown value and its
8-bit saturated copy, the speed (2 bits), the node and owner pointers (10
and 9), the parent edge (8) and two 32-bit records, each record behind its
own clock gate. An edge element holds half its weight (7 bits), its step
limit (8), the selected flag, two absorption flags and its flip bit. The
eight boundary edges have no far vertex and no absorption flags, so they
hold 17. The links hold the node and owner pointers of both neighbours
(912 flip-flops), the outgoing pointers (114) and the trace tokens. The
ring has the monitor stage and one stage per edge. The last row holds the
registered resets and tile index, the frozen flag's synchronizer, the
loaded flags, the six weight clock gates and the two ring clock gates.
The final netlist holds the same 6,570 flip-flops under the same names.

Cells added in layout
~~~~~~~~~~~~~~~~~~~~~

Layout adds cells that synthesis does not count. They are told apart in
the final netlist by the names that layout gives them, and the stage logs
give the same counts of hold, port and clock tree buffers. The block
column counts eight tiles and the top.

=============================== ========= ========= ===========
Part                            Tile      Top       Block
=============================== ========= ========= ===========
Synthesized                     32,526    16,443    276,651
Added by scan                   159       200       1,472
Hold buffers                    3,677     2,459     31,875
Port buffers                    1,252     282       10,298
Clock tree                      463       255       3,959
Repair                          2,068     5,016     21,560
Placed                          40,145    24,655    345,815
=============================== ========= ========= ===========

Scan adds no flip-flop. Each flip-flop is replaced by the kit's scan
flip-flop under its own name, one for one. That cell holds its own
multiplexer and every chain has one clock, so no multiplexer or lockup
latch is added. The top's six reset synchronizer flip-flops stay plain.
Scan adds an inverter at the end of each chain of odd length (2 in the
tile, 5 at the top) and the buffer tree of ``scan_en``. The stitching
script builds that tree with 304 buffers in the tile and 165 at the top,
and the design repair of global placement builds it again, which leaves
157 and 195 buffers in the final netlists. The swap costs area rather
than cells (Top floorplan, Tile utilization).

Hold buffers (``hold*``) are added after the clock tree, on the global
routes and on the routed layout, 2,110, 1,105 and 462 in the tile and
1,562, 759 and 138 at the top. In the tile 2,442 of them sit on scan
links, between one flip-flop's output and the next one's scan input, and
1,159 ahead of data inputs. At the top 442 sit on scan links and 252
ahead of SRAM inputs.

Port buffers (``input*`` and ``output*``) put one buffer on each signal
port, 617 inputs and 635 outputs of the tile and 97 and 185 of the top.
The clock tree (``clkbuf*``) has 427 buffers on ``core_clk`` and 34 on
``ring_clk`` in the tile, with 2 leaf buffers behind clock gates. The top
has 197 and 50, and a delay buffer on each of the eight tile clock pins
that meets the tiles' port registers with the spine's.

Repair is the rest. In the tile it leaves 2,059 buffers and inverters
(``rebuffer*``), about half of them on nets from the vertex state and
from the node's command registers that fan out to many elements, one slew
buffer, and 648 cells of rebuilt logic (``remap*``) in place of 640
synthesized cells. At the top it leaves 4,967 buffers and inverters, 51 slew buffers
and 37 tie cells, and 299 rebuilt cells in place of 338.

=============================== ========= =========
Cells after stage               Tile      Top
=============================== ========= =========
Synthesis                       32,526    16,443
Global placement                34,746    21,423
Detailed placement              34,750    21,729
Clock tree                      38,563    23,743
Global routes                   39,683    24,516
Routed                          40,145    24,655
=============================== ========= =========

The synthesis reports (32,527 and 16,454 cells) and the stage reports
(``*_timing.rpt``) count one more cell in the tile and eleven more at the
top, because they include the macros. The tile adds its
port buffers with the clock tree, and the top adds its own at detailed
placement.

The top grows by 8,212 cells from synthesis to the routed layout, or 50%
(the build of commit 4bd2cef in run T02 placed 24,811). Most of that comes
from the design repair inside timing-driven global placement, which
mends slew, capacitance, fanout and wire length and adds 5,014 buffers
and inverters before any other step. Of those left in the final netlist,
2,761 are repeaters on the two wrap links, whose 525 signals each run
over an end of the die (``u_tile3`` to ``u_tile4`` and ``u_tile7`` to
``u_tile0``). Another 531 sit on the reduction wires from the tiles to
the spine, 273 on the broadcast to the tiles and about 1,100 in the
spine's own logic. Hold repair adds the next 2,459.

=============================== ========= =========
Top unit                        Flip-     Cells
                                flops
=============================== ========= =========
Controller (``u_ctrl``)         2,594     12,887
Committer (``u_committer``)     416       1,474
Reduction (``u_reduce``)        301       1,090
Broadcast (``u_bcast``)         146       374
Ingress (``u_ingress``)         117       354
Loader (``u_loader``)           69        213
Ring control (``u_ring_ctrl``)  9         28
Synchronizers and ties          9         23
Top                             3,661     16,443
=============================== ========= =========

The broadcast's cells include the inverters that drive the tiles' ``bc_*``
inputs from its registers, and the committer's include its clock gate.

Release 1.1
~~~~~~~~~~~

Release 1.1 took area and power out of layout (runs R07 and T05). The
chains are ordered along the clock tree, hold repair pads only the ends
that miss the margin, the placer's own repair passes are off, and the wrap
links get one planned repeater per net. The tile's RTL adds two clock
gates to each vertex element (one for the grown value and its saturated
copy, one for the pointers, speed and defect flag), three for the local
edge checks and six for the flip bits, and one flip-flop that registers
any vertex update for the edge check gates. The tile then synthesizes to
6,571 flip-flops, 117 clock gates and 32,992 cells. The top's RTL is that
of release 1.0. The counts are those of the release build (run R08 and
T06), taken by ``scripts/cell_census.py`` as the targets check takes them.

=============================== ========= ========= ========= =========
Part                            Tile 1.0  Tile 1.1  Top 1.0   Top 1.1
=============================== ========= ========= ========= =========
Synthesized                     32,526    32,992    16,443    16,443
Added by scan                   159       260       200       161
Hold buffers                    3,677     1,059     2,459     1,359
of them on scan links           2,433     102       447       8
Port buffers                    1,252     1,253     282       279
Clock tree                      463       555       255       191
Repair                          2,068     1,345     5,016     3,400
of them planned wrap repeaters  --        --        --        1,058
Placed                          40,145    37,464    24,655    21,833
=============================== ========= ========= ========= =========

The scan row counts the chain-end inverters and the ``scan_en`` tree that
the stitching builds, which global placement no longer rebuilds. Hold
buffers on scan links are those between one flip-flop's output and the
next one's scan input. The tile's hold buffers now sit mostly ahead of
the phase shadows of the pointer inputs (701), which their gates clock
some 20 ps after the tile's mean. The tile's repair comes mostly from setup
repair after the tree at the clock gate enables, and from slew buffers on
the node's broadcast nets. The top grows by 33% from synthesis to layout
(50% in release 1.0). The block places 8 x 37,464 + 21,833 = 321,545
cells, 1.50 times the first estimate.

Planned size
~~~~~~~~~~~~

The first estimate was 25,000 cells per tile and 14,000 at the top, about
214,000 placed cells in all. The plan derived from the parts above is:

=============================== ========= ========= ===========
Figure                          Tile      Top       Block
=============================== ========= ========= ===========
Synthesized, release 1.0        32,500    16,400    276,700
Added in layout, release 1.0    23.4%     49.9%     25.0%
Placed, release 1.0             40,100    24,700    346,000
Synthesized, release 1.1        33,000    16,400    280,400
Added in layout, release 1.1    13.6%     32.8%     14.7%
Placed, release 1.1             37,500    21,800    321,500
Synthesized, release 1.3        33,200    16,700    282,100
Added in layout, release 1.3    12.0%     34.8%     13.3%
Placed, release 1.3             37,100    22,600    319,700
First estimate                  25,000    14,000    214,000
=============================== ========= ========= ===========

In release 1.0, in the tile the 24 vertex and 84 edge elements make 22,550
of the 32,526 synthesized cells. Layout adds 11.3% for hold, 6.4% for
repair, 3.8% for port buffers and 1.9% for the clock tree and scan. The
controller makes 78% of the top's own logic, and layout adds 30.5% for
repair, 15.0% for hold and 4.5% for port buffers, the clock tree and scan.
The block therefore placed about 346,000 cells in release 1.0, 1.62 times
the first estimate, 321,500 in release 1.1, 1.50 times, and 319,700 in
release 1.3 without its spares, 1.49 times (record V06). The plan
follows the design as it is built, and no logic is added or removed to
meet it. ``make check-targets`` still reports the total against 214,000,
and ``signoff/pending`` lists the difference.

In area, the tile's synthesized cells fill 54.4% (release 1.0) and 54.8%
(release 1.1) of its core beside the monitor keep-out, which is the figure
that the floorplan target of 54% is held to, and its routed cells fill
67.4% of the whole core in release 1.0 and 67.5% in release 1.1 (Top
floorplan, Tile utilization).

Spare cells
~~~~~~~~~~~

From release 1.3 both levels carry spare cells for a later metal-only
repair of the function: 375 in the tile and 384 at the top, in groups
with their own tie cells (Top floorplan, Spare cells). They serve no
function of the release, so the size targets count the cells without
them. The tile's target of at most 37,500 placed cells, the top's of at
most 23,000 and the tile's utilization of 54% within one point count
every cell but the spares and their tie cells. The spares are counted
by type against the plan's table, and the run records give each count
with and without them. Counted with them, the tile would miss its cell
target, since release 1.1.1 placed 37,464 cells, and its 48.5 um2 would
add over half a point to its 54.8% of utilization.

The spares also set timing margins, because a change that uses them adds
wire that no sign-off has timed. A change may connect any cell to its
nearest group, and each level keeps setup slack at SS for the longest
such connection as built, driven by an x2 spare, and never less than
10 ps: at least +20 ps in the tile and +38 ps at the top, in modes
``func`` and ``shift``. Hold keeps at least +3 ps at SS and FF in both
modes. The sign-off configurations hold these as goals, and flat timing
across both levels must keep +20 ps of setup at SS and +3 ps of hold (Top
floorplan, Group pitch). A change that takes cells from a farther group
lies outside these margins and is timed by its own sign-off.

Clocks, modes and resets
------------------------

============== ============= ================ ===========================
Clock          Mode ``func`` Mode ``shift``   Relation
============== ============= ================ ===========================
``core_clk``   1.000 ns      10 ns            four times the 250 MHz
                                              sample clock
``ring_clk``   20 ns         10 ns            asynchronous to
                                              ``core_clk``
============== ============= ================ ===========================

The tiles' port registers, behind ``bc_*`` and ahead of ``rd_*``, and the
spine registers that drive or take those ports must differ in clock
arrival by under 20 ps at the slow corner. Release 1.3 keeps the gap to at
most 15 ps at every tile (Top floorplan, Port register skew).

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift``
both are 1, the functional inputs are held still, and every flip-flop but
the reset synchronizers shifts on the scan chains.

Each reset is active low and passes through its own three-stage
synchronizer, which samples the reset on every clock edge, so both
assertion and release are synchronous. ``test_mode`` selects the raw reset
instead.

A core reset alone empties the window, the syndrome history and the
correction FIFO, restores every working weight to 2 and clears the core
side of the apply handshake. Corrections not yet taken on ``corr_*`` are
lost. The ring stages keep their content, so you can apply the same
weights again with ``ring_apply``. A ring reset alone clears the ring
control, sets the frozen flag and drops ``ring_done``. Decoding goes on
with the working weights it has, and the ring stages keep their content.

No port accepts a transfer while the logic behind it is in reset: the
synchronized reset withdraws ``syn_ready``, ``corr_valid`` and
``ring_ready`` in the same cycle as it resets that logic.

Each reset must be held low for at least 100 ns, five ring cycles. That
covers the three synchronizer stages of the ring domain, one pipeline
register to the tiles, and the synchronizers that carry the apply
handshake to the other domain.

Decoding
--------

A vertex is one stabilizer of one round. The tiles run the dual phase of
the blossom algorithm in parallel: every vertex covered by a growing node
grows, every edge checks its endpoints, and one reduction over the whole
window returns the smallest safe step and the first conflict. The
controller runs the primal phase (alternating trees, blossoms and matches)
on those conflicts. After the matching, each matched pair is traced back
along the edges through which its regions grew, and the flip bits of those
edges give the corrections.

Iteration pipeline
------------------

A global dual-update iteration must take at most 12 cycles. It takes 10.

====== ============================================= ===================
Cycle  Stage                                         Place
====== ============================================= ===================
0      command register                              controller
1      broadcast repeater register                   spine, each half
2      tile input register on ``bc_*``               tile
3      vertex update                                 vertex elements
4      edge check on registered values               edge elements
5, 6   tile reduction, registered on ``rd_*``        tile
7      half-spine reduction                          spine
8      root reduction                                spine centre
9      decision                                      controller
====== ============================================= ===================

Absorptions triggered by the check of cycle 4 are applied in cycle 5, and
the node pointers they change reach the neighbouring tiles' shadows within
five cycles, before the next iteration's check in cycle 14. Cycles 10 and
11 are spare for repeaters that placement may call for.

Slides and throughput
---------------------

After a reset the first decode waits until eight rounds are loaded. Each
slide commits the four oldest rounds, loads four new rounds into the
freed tiles, clears all duals and decodes the window from scratch. A
chain that leaves the committed rounds flips the defect flag of the
vertex where it enters the oldest retained round, so the next slide
accounts for it.

A defect rate, here and in the targets, is the probability with which
each vertex of each round is a defect, independently of every other. A 7 by
7 window of eight rounds has 192 vertices, so at a 1% defect rate it holds
1.9 defects on average. At a 1% defect rate a slide must end within 4,000
core cycles: four rounds of 1 us at 1.0 GHz. Slide time grows with the
defects in the window:
a window of the peak workload, with every other vertex a defect, takes
about 38,600 cycles (the Primal phase chapter, section
Verification). While slides are slower than rounds arrive, the history
fills, and then ``syn_ready`` falls.

The testbench's sustained run prints the worst slide it measured as
``FIGURE slide_cycles_worst``. Its case is one stream of 52 rounds with
random errors on every kind of edge at an edge error rate of 0.14%, with
at most 5 defects in a window.

A beat with the last-round flag ends a stream. The slide that holds it
masks the edges past that round, commits every round in the window and
leaves the window empty for the next stream.

Defect count
------------

From release 1.2 each correction word carries the number of defects of its
round in bits 96:91 (the Interface chapter, section Correction word). The
ingress forms the count beside the defects, over the patch's
``NUM_VERTICES`` bits, and writes it with the round into bits 54:49 of the
history word, which are reserved in release 1.1.1. The loader passes it on
with the round's tag and last-round flag. The controller keeps the counts
by position in the window, exactly as it keeps the tags: a round's count is
written at position ``count`` when it is loaded and moves down by four at
the end of each slide. From the second slide on a round's position and its
tile differ, so a count kept by tile would land on the word of another
round. The committer carries bits 96:91 to the correction FIFO as it
carries every other bit of the word.

The count is not the number of defect flags that a slide decodes. A flip
that a slide pushes into a retained round changes that round's defects in
the window, and its count still gives what the ingress formed. Overflow
words and the last word of a stream carry their counts too.

The count is part of the design from release 1.2 on. In release 1.1.1
bits 96:91 read 0, and a user of 1.1.1 sees only those bits change. Every
other field and every port behaves as in 1.1.1 in every cycle. Release 1.3
has the function of release 1.2 in a new layout of both levels, so the
lengths of the scan chains differ from release to release (the
integration guide, section Test).

Weight ring and monitor
-----------------------

The weight ring is a daisy chain of 8-bit stages in the ``ring_clk``
domain. It runs from ``ring_in`` through ``u_tile0`` to ``u_tile7`` and
back to ``ring_out``. Each tile segment has one monitor stage and one
stage per edge, in edge order, 85 stages per tile at 7 by 7 (145 at 9 by
9). You shift a full set of weights in with ``ring_shift`` and raise ``ring_apply``. The
working weights change at the next slide boundary, and ``ring_done`` then
rises. ``ring_capture`` loads each tile's monitor code into its monitor
stage so that you can shift the codes out.

Each tile holds the chip's process and thermal monitor ``tile_monitor`` in
its 12 um keep-out. It is a black box in the ring domain with the pins
``clk`` and ``code[7:0]``. The project supplies its LEF, Liberty and
behavioural model.

Memories
--------

============ ===================== ========================================
SRAM         Macro                 Use
============ ===================== ========================================
256 x 64     ``fakeram_256x64``    syndrome history, a FIFO of rounds
128 x 64     ``fakeram7_128x64``   blossom table
256 x 128    ``fakeram_256x128``   correction FIFO
============ ===================== ========================================

Each is single-port. The interface chapter gives the outcome wherever two
requests meet on one of them. Their timing views are typical only, so
their timing is derated by 10% and every figure that rests on them is an
estimate.

Test
----

Every flip-flop that the function uses, except the reset synchronizers, is
a scan flip-flop on a chain, and each chain has one clock. Each tile has
four ``core_clk`` chains and one ``ring_clk`` chain, taken straight to top
ports. The top adds four ``core_clk`` chains and one ``ring_clk`` chain of
its own. Clock gates are the kit's ICG cell behind the wrapper
``qdec_clock_gate``, with their test enable on ``scan_en``.

A spare flip-flop holds no state and is in no chain. The change that puts
it to use joins it to a clock leaf and stitches it into a chain of the
same clock, so full scan holds for every flip-flop in use after the change
too (the integration guide, section Metal-only changes).

Power
-----

The static drop limit is 3% per rail at 1.25 times the peak workload's
power. Because the drop scales with current, that is 2.4% at the
workload's own power, which sign-off uses. It is split as 2.1% for the
top, from the bumps to the tile pins, and 0.3% inside the tile. Each SRAM
counts 4 mW.

The peak workload is the case ``workload`` in ``tests/cases``, which
``workload_case()`` in ``model/make_cases.py`` writes from the reference
model. It is one stream of 16 rounds in which vertex ``v`` of round ``r`` is
a defect when ``v + r`` is even, so every other vertex of the window is a
defect (12 of 24 in each round, 96 in a window). Every edge keeps the
default weight of 2. The bench decodes it in ``+test=workload``.

Power window
~~~~~~~~~~~~

Sign-off takes power from ``+test=workload +short`` and averages it over a
window that the run prints. ``FIGURE peak_start_ns`` is the edge that takes
the first window's eighth beat, and ``FIGURE peak_end_ns`` comes 400 core
cycles later, where the short run ends. At the 1.0 ns period the window runs
from 209 ns to 609 ns. The full run (``+test=workload``) prints the same
window and then decodes the whole burst.

The window holds the whole burst of activity of the decode. The tiles load
their rounds, the controller clears the duals, and in the first step, of 1,
every defect grows. After that step every edge from a defect to a free
vertex is tight, and the decode of the window continues for about 38,600
cycles with one conflict resolved per iteration at a step of 0.
Each later slide of the full run repeats this pattern from its own clear. The
peak workload therefore does not keep every element active on every
iteration, and the window is placed on the part of the decode where it comes
closest.

The activity below was measured on the RTL in the short run. An iteration
runs from one grow command to the next. A vertex element has changed when
its grown value, speed, node, owner, parent edge or defect flag changed
during the iteration, and an edge element when its step limit, selected flag,
absorption flags or flip bit did. The counts are over all eight tiles
(192 vertex and 672 edge elements).

=========================== ========== ========= =========== ===========
Part of the window          Time (ns)  Step      Vertex      Edge
=========================== ========== ========= =========== ===========
loads of the eight rounds   216 to 226           6.3% a load 0
clear of the duals          238                  50.0%       62.5%
iteration 0                 244        0         0           4.2%
iteration 1                 255        1         50.0%       79.2%
iterations 2 to 9           266 to 574 0         0 to 2.1%   0 to 1.8%
=========================== ========== ========= =========== ===========

In iteration 1 the 50.0% of vertex elements that change are exactly the 96
defects, whose duals grow. Over the whole window 0.39% of vertex-cycles and
0.41% of edge-cycles carry a change. Over the 106,400 cycles of the full run
after the window, the figures are 0.03% and 0.02%.

The probe ``tb/probe/qdec_activity_probe.sv`` gives these figures. It is
bound into every tile by ``tb/probe/qdec_activity_bind.sv`` and is never
part of the sign-off bench, which reads no internal signal. To repeat the
measurement, run from the project root::

    tb/probe/run_activity_probe.sh

It builds the bench with the probe, runs ``+test=workload +short`` and
prints every iteration inside the window with a summary. Give it
``+test=workload`` to measure the full run.

Power at the requirements' peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements' peak has every vertex and edge element changing on every
iteration, which no decode of the workload reaches. Its power is therefore
estimated, not measured. ``make tile-peak-power`` takes the sign-off run's
activity on the routed tile at TT, with its parasitics and port loads, and
raises it to one change of every element in each iteration of 11 cycles, the
shortest iteration of the peak window in which every defect grows (measured
with the probe). Every bit of the vertex state and of the edge checks then
toggles once per iteration, and so does every net of their fan-out up to
the next register. Each vertex's dual and pointer gates and each edge check
gate open for one cycle per iteration. The flip bits keep their measured
activity, since a trace or a command writes them one edge per cycle and a
dual update never does. Where the sign-off activity of a pin is higher, it
is kept. The same analysis with the sign-off activity alone gives the
sign-off run's 4.497 mW.

The estimate is 7.50 mW a tile. At 1.25 times that power, with the SRAMs
and the top's own cells at their measured power, the top's worst drop is
2.519% on VDD and 2.533% on VSS, within its share of 2.625% and the block's
3%. The tile's own drop, its sign-off run's scaled to the estimate, is
0.405% on VDD and 0.528% on VSS against its share of 0.375%, so the tile's
share is missed. The IR drop page gives the method, the lines in tile power
and the grid change that the miss would need.

Replaying the workload on a netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To get activity for a power analysis of a netlist, build the bench
(``tb/qdec_tb_pkg.sv`` and ``tb/qdec_tb.sv``) with the netlist in place of
the RTL, the kit's cell models and the macro models of ``tb/models``. Run
it with ``+test=workload +short +period_ns=1``, read the two ``FIGURE``
lines from its log, and record the switching activity of ``dut`` (VCD or
SAIF) from ``peak_start_ns`` to ``peak_end_ns`` with the simulator's own
dump controls. The run must end with ``BENCH PASS``. The window is set by
edges at the ports, so it falls on the same cycles in a netlist as in the
RTL.
