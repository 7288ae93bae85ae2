R09, T07 and V03: release 1.1.1
===============================

Release 1.1.1 is commit 0c5431b. It keeps the design of release 1.1
(commit 2c8e2d9) and adds the case ``bench_survivors`` to the sign-off list
of both levels, the grid's headroom by superposition and the tile's power
estimate at the requirements' peak (record H01).

Clean build (R09 and T07)
-------------------------

On a clean checkout of commit 0c5431b with an empty build folder and an
empty ``HOME``, ``make signoff THREADS=8`` ran in 4,099 s (15:47 to 16:56
UTC on 2026-12-24), with no other job on the machine, and exited without a
failure. Both levels gave SIGNOFF PASS:

* R09, the tile: 28 checks passed; mutants 28 of 30 and 18 of 20; the
  bench list 31.2 s at a one-minute load of 7.9 mean and 9.1 highest on 15
  cores.
* T07, the top: 29 checks passed, ``levels`` reading R09's report; mutants
  27 of 30 and 19 of 20; the bench list 29.7 s at a load of 7.0 mean and
  9.6 highest.

Excerpt of T07::

    PASS  bench        16 of 16 items passed, 275 s
    PASS  drc          3 of 3 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1688 s
            note: survivor 1 (all): rtl/common/qdec_clock_gate.sv:10: ... inverted at pin CLK of u_tile7.g_vertex[2].u_vertex.u_record0_gate.u_icg
            note: survivor 3 (all): rtl/top/qdec_blossom_table.sv:59: bit 4 of the value after 'found = 8'(index);' stuck at 0 ...
            note: survivor 6 (all): rtl/tile/qdec_vertex.sv:83: u_tile7.g_vertex[15].u_vertex.owner[6] stuck at 1 ...
            note: survivor 107 (control): rtl/top/qdec_controller.sv:468: u_ctrl.u_table.rst_n stuck at 1 ...
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that the runs recorded equals release 1.1's in
``runs/signoff.csv``: tile setup +3.4 ps and hold +9.2 ps, power 4.497 mW,
32,992 synthesized cells; top setup +74.3 ps and hold +8.3 ps, power
63.93 mW, 16,443 synthesized cells. The project's own checks passed: the
floorplan check, scan shift through the tile's 5 and the top's 45 chains,
the four-state reset simulation on the RTL and netlists of both levels,
flat timing in every mode and corner (func SS setup +36.7 ps, hold +21.8
ps; FF hold +7.8 ps), the targets (``tile_repair_cells`` missed and listed,
as in release 1.1), the IR maps with the superposition runs, the tile's
peak power estimate (7.497 mW, as in H01), the pictures and every self-test.
The hand-off was built and its check put all twelve sessions within
0.1 ps of sign-off's. Its manifest names the commit as dirty, because
``make ir-maps`` and ``make pictures`` rewrite ``doc/ir_drop.rst`` and
``doc/images`` in the checkout; those files differ from the committed ones
only in the commit that they name, and are committed after this record.

Release runs (V03)
------------------

On the same build, ``signoff run signoff/qdec_top.toml --release`` and
then ``signoff run signoff/qdec_tile.toml --release`` ran one after the
other, each with its own output folder and alone on the machine. Both gave
SIGNOFF PASS under the release bars, and the record check held every
figure to ``runs/signoff.csv`` at both levels.

The top (1,830 s, load 7.3 mean and 10.4 highest)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 89 s
    PASS  slack        36 of 36 items passed, 91 s
    PASS  crossings    6 of 6 items passed, 91 s
    PASS  corners      11 of 11 items passed, 94 s
    PASS  rtl          6 of 6 items passed, 253 s
    PASS  constrained  19 of 19 items passed, 257 s
    PASS  clocks       16 of 16 items passed, 257 s
    PASS  exceptions   3 of 3 items passed, 259 s
    PASS  sdc          21 of 21 items passed, 260 s
    PASS  bench        16 of 16 items passed, 267 s
    PASS  routing      6 of 6 items passed, 292 s
    PASS  macros       19 of 19 items passed, 294 s
    PASS  power        4 of 4 items passed, 338 s
    PASS  coverage     3 of 3 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 455 s
    PASS  ir           2 of 2 items passed, 459 s
    PASS  gatesim      24 of 24 items passed, 514 s
    PASS  drc          3 of 3 items passed, 1560 s
    PASS  mutants      2 of 2 items passed, 1830 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile (847 s, load 7.6 mean and 9.5 highest)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 12 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  crossings    4 of 4 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  lvs          7 of 7 items passed, 108 s
    PASS  electrical   13 of 13 items passed, 108 s
    PASS  slack        30 of 30 items passed, 109 s
    PASS  corners      11 of 11 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  rtl          6 of 6 items passed, 355 s
    PASS  exceptions   3 of 3 items passed, 412 s
    PASS  constrained  19 of 19 items passed, 413 s
    PASS  clocks       16 of 16 items passed, 413 s
    PASS  sdc          21 of 21 items passed, 414 s
    PASS  macros       7 of 7 items passed, 642 s
    PASS  routing      6 of 6 items passed, 646 s
    PASS  coverage     3 of 3 items passed, 654 s
    PASS  bench        16 of 16 items passed, 680 s
    PASS  drc          3 of 3 items passed, 682 s
    PASS  gatesim      24 of 24 items passed, 691 s
    PASS  power        4 of 4 items passed, 734 s
    PASS  ir           2 of 2 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 847 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant checks caught 27 of 30 and 19 of 20 at the top and 28 of 30 and
18 of 20 at the tile, as in R09 and T07. The survivors are the same ones:
top 1, 3, 6 and control 107; tile 23, 26 and control 105 and 107
(``tb/pending.rst``).

The bench list took 43.7 s in the top's release run and 34.7 s in the
tile's. The top's figure is over the 40 s budget at about the same load
as T07's 29.7 s; the spread was not traced. It stays listed as
``bench_list_seconds`` in ``signoff/pending``, and the released tests keep
their length.

Open after release 1.1.1
------------------------

``signoff/pending`` lists ``placed_cells``, ``tile_repair_cells``,
``tile_peak_ir_drop`` and ``bench_list_seconds``; none of them is a check
of the sign-off command, and both levels are signed off with them open.
