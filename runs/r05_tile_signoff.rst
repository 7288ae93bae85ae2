R05: whole sign-off of the tile
===============================

The tile of commit 4bd2cef, built by ``make route views gds``, was signed
off with ``signoff run signoff/qdec_tile.toml``, first with ``--record``
to renew ``runs/signoff.csv`` and then once more after the stale gatesim
row was taken off the pending list. The second run passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  macros       7 of 7 items passed, 153 s
    PASS  crossings    4 of 4 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 407 s
    PASS  electrical   13 of 13 items passed, 436 s
    PASS  parasitics   3 of 3 items passed, 437 s
    PASS  slack        30 of 30 items passed, 442 s
    PASS  corners      11 of 11 items passed, 442 s
    PASS  equiv        6 of 6 items passed, 493 s
    PASS  coverage     3 of 3 items passed, 986 s
    PASS  routing      6 of 6 items passed, 1228 s
    PASS  rtl          6 of 6 items passed, 1330 s
    PASS  bench        15 of 15 items passed, 1337 s
    PASS  exceptions   3 of 3 items passed, 1396 s
    PASS  clocks       16 of 16 items passed, 1398 s
    PASS  constrained  19 of 19 items passed, 1398 s
    PASS  sdc          21 of 21 items passed, 1400 s
    PASS  gatesim      22 of 22 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 1734 s
    PASS  power        4 of 4 items passed, 1919 s
    PASS  mutants      2 of 2 items passed, 1924 s
    PASS  ir           2 of 2 items passed, 1997 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals

The bench, coverage, mutants and gate-level runs use the bench of 8449b82
onwards. Coverage reached 99.6% of lines and 98.8% of branches, and the
mutant check caught 27 of 30 and 19 of 20 in control logic. The gate-level
runs pass from three random starts and from all ones on both netlists.

================================ ==================================
Figure                           Value
================================ ==================================
Setup, func, SS                  +28.1 ps (east_grown_in[153] to
                                 g_edge[80].u_edge.limit[0])
Hold, func, FF                   +9.3 ps
Setup and hold, shift            +4.15 ns and +9.3 ps
Clock skew, latency (SS)         32.9 ps, 182.5 ps
IR drop VDD / VSS                0.152% / 0.245% (limit 0.3%)
Power, workload, TT              7.02 mW
Placed cells, taps and fill      40,145
aside
Die, core (um)                   104.71 x 87.75, 102.55 x 85.59
DRC markers beyond stock         0
================================ ==================================

Not judged here: flat timing with the top (see T02), the targets that
sign-off does not measure (``make check-targets``), and the bench's run
time, which came to 65.6 s under this run on a machine running the top's
sign-off at the same time, over the 40 s budget.
