V02: release 1.1
================

Release 1.1 is commit 2c8e2d9. On a clean checkout of that commit, with an
empty build folder, ``make signoff THREADS=8`` ran in 3,649 s (records
R08 and T06). The tile gave SIGNOFF PASS and the top failed its mutant
check alone. The project's own checks and the hand-off with its checks
passed. On the same build, ``signoff run --release`` then ran on both
configurations side by side. The tile gives SIGNOFF PASS under the release
bars. The top fails the same mutant check (25 of 30 caught, under 26) and
passes every other check. Release 1.1 therefore signs off the tile and not
the top. The record check compared every figure with ``runs/signoff.csv``
and passed at both levels.

The tile (1005 s)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  lvs          7 of 7 items passed, 85 s
    PASS  crossings    4 of 4 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  macros       7 of 7 items passed, 138 s
    PASS  electrical   13 of 13 items passed, 210 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  corners      11 of 11 items passed, 212 s
    PASS  slack        30 of 30 items passed, 212 s
    PASS  rtl          6 of 6 items passed, 273 s
    PASS  exceptions   3 of 3 items passed, 501 s
    PASS  constrained  19 of 19 items passed, 501 s
    PASS  clocks       16 of 16 items passed, 501 s
    PASS  sdc          21 of 21 items passed, 502 s
    PASS  routing      6 of 6 items passed, 673 s
    PASS  coverage     3 of 3 items passed, 685 s
    PASS  bench        15 of 15 items passed, 689 s
    PASS  power        4 of 4 items passed, 720 s
    PASS  gatesim      22 of 22 items passed, 756 s
    PASS  drc          3 of 3 items passed, 774 s
    PASS  ir           2 of 2 items passed, 778 s
    PASS  mutants      2 of 2 items passed, 1005 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (2248 s)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  crossings    6 of 6 items passed, 155 s
    PASS  corners      11 of 11 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 255 s
    PASS  exceptions   3 of 3 items passed, 255 s
    PASS  constrained  19 of 19 items passed, 255 s
    PASS  sdc          21 of 21 items passed, 255 s
    PASS  lvs          7 of 7 items passed, 312 s
    PASS  routing      6 of 6 items passed, 371 s
    PASS  rtl          6 of 6 items passed, 371 s
    PASS  bench        15 of 15 items passed, 403 s
    PASS  power        4 of 4 items passed, 436 s
    PASS  macros       19 of 19 items passed, 440 s
    PASS  coverage     3 of 3 items passed, 464 s
    PASS  ir           2 of 2 items passed, 535 s
    PASS  gatesim      22 of 22 items passed, 546 s
    PASS  drc          3 of 3 items passed, 1880 s
    FAIL  mutants      1 of 2 items passed, 2248 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL qdec_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, 

The two runs shared the machine with each other and, for the top's last
minutes, with nothing else: the one-minute load averaged 12.2 during the
tile's run (15.5 at most) and 8.5 during the top's, on 15 cores.

Release targets
---------------

The targets of release 1.1, measured by ``make check-targets`` on this
build, beside release 1.0's (runs R06, T04 and V01):

============================================== =========== ===========
Target                                         1.0         1.1
============================================== =========== ===========
Tile placed cells (at most 37,500)             40,145      37,464
Tile hold buffers on scan links (at most 600)  2,433       102
Tile repair cells (at most 1,200)              2,068       1,345, miss
Top's own placed cells (at most 23,000)        24,655      21,833
Tile power at the peak window (at most 6.4 mW) 7.12 mW     4.50 mW
Top power with tiles, SRAMs and own logic      85.2 mW     63.9 mW
Worst static drop at 1.25 times, VDD / VSS     2.504% /    2.349% /
                                               2.526%      2.488%
Largest tile power within 3% at 1.25 times     8.46 mW     5.42 mW
Placed cells in all                            345,815     321,545
============================================== =========== ===========

The headroom is a lower bound that scales the whole drop with the tiles'
power, so it follows the measured peak. Against release 1.0's grid, which
stays, the tiles of release 1.1 draw 37% less.

Hand-off
--------

``make handoff`` wrote plain constraints for each level, mode and corner,
and ``make handoff-check`` timed each in a session without the sign-off
environment against sign-off's own sessions of the build: all twelve
sessions agreed within 0.1 ps (0.00 ps on the worst slacks). The abstracts
mark ``core_clk`` and ``ring_clk`` as USE CLOCK. The checks' runs on bad
input all failed as they must.

Open after release 1.1
----------------------

The top's mutant check (``qdec_top:mutants:all``), the tile's repair
cells (``tile_repair_cells``) and the placed cells against the
requirements' estimate (``placed_cells``) stand in ``signoff/pending``.
Release 1.0 stays the signed-off release of the top.
