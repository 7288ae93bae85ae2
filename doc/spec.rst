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
four sizes into ``qdec_graph_pkg``, and the RTL works at any of them.

========== ======== ====== ========== ======== ========== ======
Patch      Vertices Space  Boundary   Time     Diagonal   Edges
========== ======== ====== ========== ======== ========== ======
9 by 9     40       63     10         40       31         144
========== ======== ====== ========== ======== ========== ======

The code distance is the smaller of the two patch dimensions. A 9 by 9
patch corrects any four faults in the window, and a 9 by 7 patch corrects
any three faults along its shorter dimension. The size in use and the cell
counts that chose it are recorded in the run records.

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

A slide must end within 4,000 core cycles: four rounds of 1 us at 1.0 GHz.
At a 1% defect rate a window holds about three defects, which takes some
30 iterations, so a typical slide takes well under 1,000 cycles. The
testbench's sustained run prints the worst slide it measured as
``FIGURE slide_cycles_worst``.

A beat with the last-round flag ends a stream. The slide that holds it
masks the edges past that round, commits every round in the window and
leaves the window empty for the next stream.

Weight ring and monitor
-----------------------

The weight ring is a daisy chain of 8-bit stages in the ``ring_clk``
domain. It runs from ``ring_in`` through ``u_tile0`` to ``u_tile7`` and
back to ``ring_out``. Each tile segment has one monitor stage and one
stage per edge, in edge order, 145 stages per tile at 9 by 9. You shift a
full set of weights in with ``ring_shift`` and raise ``ring_apply``. The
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

Every flip-flop except the reset synchronizers is a scan flip-flop, and
each chain has one clock. Each tile has four ``core_clk`` chains and one
``ring_clk`` chain, taken straight to top ports. The top adds four
``core_clk`` chains and one ``ring_clk`` chain of its own. Clock gates are
the kit's ICG cell behind the wrapper ``qdec_clock_gate``, with their test
enable on ``scan_en``.

Power
-----

The static drop limit is 3% per rail at 1.25 times the peak workload's
power. Because the drop scales with current, that is 2.4% at the
workload's own power, which sign-off uses. It is split as 2.1% for the
top, from the bumps to the tile pins, and 0.3% inside the tile. Each SRAM
counts 4 mW. The peak workload marks every other vertex of the window as a
defect, so every vertex and edge element is active on every iteration.
