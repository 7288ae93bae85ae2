T02: top on the final tile, and its whole sign-off
===================================================

The top of commit 4bd2cef was built from synthesis to GDS on the views of
the R05 tile with ``make top-gds`` and signed off with a whole run of
``signoff run signoff/qdec_top.toml --record``. The tile's sign-off report
was being rewritten while this run started, so the run read the tile's
power from the partial run of 9a7273e (``-D tile_report=...``); its levels
check is judged again below on the tile's whole run.

Changes since T01
-----------------

* The tile outline is fixed, which restored pin access for the turned
  tiles' M4 link pins (record R04).
* The reset inputs keep their hold check in the functional constraints,
  and the layout constraints leave ``test_mode`` free, so that repair
  sees the reset bypasses. T01 missed hold in mode shift by 44 ps at SS on
  ``ring_rst_n``, and the first rebuild by 2 ps at FF on the bypass into
  ``u_ring_ctrl.tile_rst_n``.
* The reserved beat bits are listed as unread inputs.
* The bench waits for the power-on reset to reach the design, and the
  gate-level runs pass from every start.

Layout
------

===================== ========= ========= ========= =========
Figure                Placed    Tree      Global    Routed
===================== ========= ========= ========= =========
Setup WNS, SS         +101.0 ps -97.6 ps  +28.7 ps  +1.3 ps
Setup TNS             0         -274 ps   0         0
Hold WNS, FF          --        +6.9 ps   +8.0 ps   +9.5 ps
Own cells             21,729    --        --        24,822
===================== ========= ========= ========= =========

The router's figures include the reset bypass paths that ``test_mode``
selects, timed in the layout against one core period; mode func holds
``test_mode`` at 0, so sign-off does not time them there. Global routing
ended with 54 gcell edges over the reduced capacity of the layer
adjustments, all with free tracks, and detailed routing with no
violation.

Sign-off
--------

The whole run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  parasitics   3 of 3 items passed, 634 s
    PASS  electrical   13 of 13 items passed, 634 s
    PASS  slack        36 of 36 items passed, 639 s
    PASS  corners      11 of 11 items passed, 642 s
    PASS  crossings    6 of 6 items passed, 808 s
    PASS  routing      6 of 6 items passed, 809 s
    PASS  rtl          6 of 6 items passed, 837 s
    PASS  bench        15 of 15 items passed, 841 s
    PASS  macros       19 of 19 items passed, 906 s
    PASS  coverage     3 of 3 items passed, 934 s
    PASS  power        4 of 4 items passed, 1039 s
    PASS  lvs          7 of 7 items passed, 1048 s
    PASS  exceptions   3 of 3 items passed, 1140 s
    PASS  clocks       16 of 16 items passed, 1140 s
    PASS  constrained  19 of 19 items passed, 1141 s
    PASS  sdc          21 of 21 items passed, 1142 s
    PASS  gatesim      22 of 22 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 4175 s
    PASS  mutants      2 of 2 items passed, 4492 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL qdec_top (not signed off): 28 passed; failed: levels; not applicable: frozen,

The levels item failed only because the run read the partial tile report
(``fail qdec_tile: no run of its own has judged this GDS``). Run on its
own against the tile's whole run (R05), it passed::

    PASS  levels       1 of 1 items passed, 6 s

Note added after the run: the partial tile report also gave each tile 0 W
in this run's power and IR checks, so the power of 28.1 mW below is the
top's own logic and the SRAMs alone, and the IR drop leaves the tiles'
current out (record T03).

================================ ==================================
Figure                           Value
================================ ==================================
Setup, func, SS                  +69.9 ps (u_ctrl.u_table.ready[125]
                                 to u_ctrl.read_id[1])
Hold, func, FF                   +9.2 ps
Setup and hold, shift            +0.70 ns and +9.2 ps
Clock skew, latency (SS)         22.8 ps, 438.4 ps
IR drop VDD / VSS                1.68% / 1.93% (limit 2.1%)
Power, workload, TT              28.1 mW (own logic and SRAMs; the
                                 tiles entered at 0 W)
Mutants                          26 of 30, 14 of 20 in control
Coverage, lines and branches     92.9%, 91.9%
Own placed cells                 24,811
Die (um)                         500 x 250, on the 50 um bump array
DRC markers beyond stock         0
================================ ==================================

Flat timing across both levels (``make flat-timing``) passed in every mode
and corner: func setup +43.4 ps at SS, the worst path across a tile
boundary +117.7 ps (the wrap link from u_tile4 to u_tile3), hold +26.5 ps
at SS and +9.5 ps at FF. The scan shift simulation shifted all 45 chains
and the four-state simulation found no control output unknown after
reset, as RTL and as netlists. The targets check missed two targets,
listed in ``signoff/pending``: the spine and the tiles' port registers
differ by 20.2 to 35.0 ps against 20 ps, and the two levels place 345,971
cells against about 214,000.

