V01: release 1.0
================

Release 1.0 is commit 902c222. On a clean checkout of that commit, with an
empty build folder, ``make signoff THREADS=8`` passed (records R06 and T04,
3,774 s). On the same build, ``signoff run --release`` then ran on both
configurations, the tile's while the top's whole run went on and the top's
after ``make signoff`` had ended. Both give SIGNOFF PASS under the release
bars, with nothing open in sign-off's own terms. The record check, which
the runs with ``--record`` had left out, compared every figure with
``runs/signoff.csv`` and passed at both levels.

The tile (1,260 s)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  crossings    4 of 4 items passed, 252 s
    PASS  parasitics   3 of 3 items passed, 268 s
    PASS  electrical   13 of 13 items passed, 268 s
    PASS  corners      11 of 11 items passed, 269 s
    PASS  slack        30 of 30 items passed, 269 s
    PASS  macros       7 of 7 items passed, 290 s
    PASS  rtl          6 of 6 items passed, 371 s
    PASS  routing      6 of 6 items passed, 667 s
    PASS  bench        15 of 15 items passed, 679 s
    PASS  exceptions   3 of 3 items passed, 855 s
    PASS  constrained  19 of 19 items passed, 856 s
    PASS  clocks       16 of 16 items passed, 856 s
    PASS  sdc          21 of 21 items passed, 857 s
    PASS  coverage     3 of 3 items passed, 970 s
    PASS  gatesim      22 of 22 items passed, 1089 s
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  power        4 of 4 items passed, 1196 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1253 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (2,019 s)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        36 of 36 items passed, 81 s
    PASS  crossings    6 of 6 items passed, 158 s
    PASS  corners      11 of 11 items passed, 159 s
    PASS  constrained  19 of 19 items passed, 204 s
    PASS  clocks       16 of 16 items passed, 204 s
    PASS  exceptions   3 of 3 items passed, 205 s
    PASS  sdc          21 of 21 items passed, 206 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  routing      6 of 6 items passed, 262 s
    PASS  bench        15 of 15 items passed, 272 s
    PASS  power        4 of 4 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 368 s
    PASS  macros       19 of 19 items passed, 390 s
    PASS  lvs          7 of 7 items passed, 413 s
    PASS  gatesim      22 of 22 items passed, 450 s
    PASS  ir           2 of 2 items passed, 486 s
    PASS  drc          3 of 3 items passed, 1563 s
    PASS  mutants      2 of 2 items passed, 2013 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of R06 and T04. Items that stay open are the
project's own and outside sign-off's bars: the placed cell count against
the requirements' estimate (``signoff/pending``, 345,815 against about
214,000) and the mutants that the bench still misses (``tb/pending.rst``,
2 of 30 at the tile, 3 of 30 and 2 of 20 in control at the top). The
checkout's tracked files that the build rewrites (``runs/signoff.csv``,
the IR maps and the density pictures) were taken into the project after
the runs, unchanged.
