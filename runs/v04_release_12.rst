R10, T08, E02 and V04: release 1.2
===================================

Release 1.2 is commit 604bd28. It adds the defect count in bits 96:91 of
each correction word by the ECO of record E01 on the routed top of release
1.1.1, whose RTL, constraints, flow scripts and cases it keeps unchanged.

Clean build (R10, T08 and E02)
------------------------------

On a clean checkout of commit 604bd28 with an empty build folder and an
empty ``HOME``, ``make signoff THREADS=8`` ran in 7,287 s (23:20 to 01:22
UTC on 2026-12-24 and 25) and exited without a failure. Other work shared
the machine for most of that time: a sign-off run of the ECO on the
integration build and a run of ``.ci/run``. All three configurations gave
SIGNOFF PASS:

* R10, the tile: 28 checks passed; mutants 28 of 30 and 18 of 20; the
  bench list 47.6 s at a one-minute load of 15.1 mean and 18.4 highest on
  15 cores.
* T08, the top of release 1.1.1: 29 checks passed, ``levels`` reading
  R10's report; mutants 27 of 30 and 19 of 20; the bench list 42.7 s at a
  load of 11.9 mean and 16.2 highest.
* E02, the ECO's top (``signoff/qdec_top_eco1.toml``): 30 checks passed,
  ``levels`` reading R10's report, ``frozen`` against T08's routed top;
  mutants 27 of 30 and 20 of 20; the bench list 35.9 s at a load of 11.5
  mean and 27.5 highest.

The tile's and the top's figures equal release 1.1.1's in
``runs/signoff.csv``, and the top's final DEF is byte for byte that of
release 1.1.1's build. The ECO's DEF is byte for byte that of run E01's
second build, so E01's figures hold for it: 411 cells added, 11 removed, 0
resized, 0 moved and 2,003 nets rerouted; setup at SS +74.5 ps and hold at
FF +0.02 ps; 64.11 mW at TT. The ECO ran in 236 s from the start database
to GDS.

The project's own checks passed on release 1.1.1's levels and on the ECO's
top: scan shift through every chain (45 at each top, chains 40 to 44 of
the ECO held to the integration guide's table of release 1.2, and the
chain check failing on the chains of 1.1.1), the four-state reset
simulation on the RTL and netlists, flat timing in every mode and corner
(ECO: func SS setup +36.7 ps and hold +21.3 ps, FF hold +2.5 ps), the
targets (``tile_repair_cells`` missed and listed, as in 1.1.1; the spine
and tile port registers 13.8 to 19.9 ps at SS on the ECO's top), the IR
maps, the pictures and every self-test. The hand-off of 1.1.1 was built
and its check put all twelve sessions within 0.1 ps of sign-off's. The
hand-off of the ECO's top was built (32 files with the tile's and the
monitor's), but its plain constraints were not timed against the ECO's
sign-off, since the hand-off check covers 1.1.1's levels only. Both
manifests name the commit as dirty, because ``make ir-maps`` and ``make
pictures`` rewrite ``doc/ir_drop.rst`` and ``doc/images`` in the checkout;
those files differ from the committed ones only in the commit that they
name, and are committed after this record.

Release runs (V04)
------------------

On the same build, ``signoff run NAME.toml --release -j 8`` ran for
``qdec_tile``, ``qdec_top`` and ``qdec_top_eco1``, one after the other,
each with its own output folder and alone on the machine (01:29 to 02:44
UTC). All three gave SIGNOFF PASS under the release bars, and the record
check held every figure to ``runs/signoff.csv``:

================= ======= ================= ============ ==========
Configuration     Time    Load, mean / high Mutants      Bench list
================= ======= ================= ============ ==========
``qdec_tile``     808 s   7.8 / 9.1         28/30, 18/20 32.0 s
``qdec_top``      1,869 s 7.2 / 11.0        27/30, 19/20 33.0 s
``qdec_top_eco1`` 2,281 s 7.2 / 10.2        27/30, 20/20 35.7 s
================= ======= ================= ============ ==========

Excerpt of the ECO's run::

    PASS  frozen       6 of 6 items passed, 82 s
    PASS  slack        36 of 36 items passed, 107 s
    PASS  drc          3 of 3 items passed, 1935 s
    PASS  mutants      2 of 2 items passed, 2275 s
            note: survivor 1 (all): rtl/common/qdec_clock_gate.sv:10: ... inverted at pin CLK of u_tile7.g_vertex[2].u_vertex.u_record0_gate.u_icg
            note: survivor 3 (all): rtl/top/qdec_blossom_table.sv:59: bit 4 of the value after 'found = 8'(index);' stuck at 0 ...
            note: survivor 6 (all): rtl/tile/qdec_vertex.sv:83: u_tile7.g_vertex[15].u_vertex.owner[6] stuck at 1 ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdec_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's mutant draw from the patched RTL has the same three main
survivors as release 1.1.1's top (``tb/pending.rst``); its control draw
caught all 20, one of them (12 of the main draw, a stuck bit of the
popcount) in the new logic. The bench lists stayed within the budget of
40 s in the release runs, and went over it in the build, where other work
shared the machine (47.6 s at the tile).

Release 1.2 before and after
----------------------------

The tables of record E01 give the ECO's top against release 1.1.1 per
corner, with its power, drop, wire length, DRC and run time. Its weak
points: hold at FF is +0.02 ps on the new scan links, ``u_tile3``'s port
registers are 19.9 ps from the spine's at SS, and the stage's own report
shows -30.8 ps on reset paths that only its constraints, with
``test_mode`` free, contain. Release 1.1.1 is still signed off in the same
build (R10, T08), for a user who needs no count.
