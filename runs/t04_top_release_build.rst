T04: the top's whole sign-off and the own checks in the release build
======================================================================

After R06, ``make signoff THREADS=8`` on the clean checkout of 902c222
built the top on the tile's views (synthesis to GDS, with the clock ECO
stage of T03), signed it off with ``signoff run signoff/qdec_top.toml
--record``, ran the project's own checks and built the hand-off views. The
top's ``levels`` check read the tile's whole run of the same build (R06).
Every step passed and the target exited 0 after 3,774 s. The sign-off
run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  crossings    6 of 6 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 126 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  corners      11 of 11 items passed, 129 s
    PASS  rtl          6 of 6 items passed, 198 s
    PASS  clocks       16 of 16 items passed, 323 s
    PASS  constrained  19 of 19 items passed, 323 s
    PASS  exceptions   3 of 3 items passed, 324 s
    PASS  sdc          21 of 21 items passed, 325 s
    PASS  routing      6 of 6 items passed, 367 s
    PASS  bench        15 of 15 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  macros       19 of 19 items passed, 437 s
    PASS  gatesim      22 of 22 items passed, 441 s
    PASS  power        4 of 4 items passed, 488 s
    PASS  lvs          7 of 7 items passed, 506 s
    PASS  ir           2 of 2 items passed, 593 s
    PASS  drc          3 of 3 items passed, 1827 s
    PASS  mutants      2 of 2 items passed, 2288 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack by mode and corner (ps):

====== ====== ========= ========= =========
Mode   Check  SS        TT        FF
====== ====== ========= ========= =========
func   setup  +70.8     +282.1    +340.1
func   hold   +25.6     +14.6     +9.2
shift  setup  +704.0    +792.0    +831.6
shift  hold   +25.6     +14.6     +9.2
====== ====== ========= ========= =========

================================ ==========================================
Figure                           Value
================================ ==========================================
Power, peak window, TT           85.2 mW: tiles 8 x 7.124 mW, SRAMs
                                 3 x 6.82 mW, own logic 7.7 mW (estimate,
                                 typical-only SRAM models)
IR drop VDD / VSS, 1x            2.004% / 2.021% (limit 2.1%), worst at the
                                 blossom table and history SRAMs
Mutants                          27 of 30, 18 of 20 in control
Coverage, lines and branches     92.9%, 91.9%
Bench simulation                 28.8 s
Own placed cells                 24,655 (16,443 synthesized)
================================ ==========================================

The project's own checks on this build (``make signoff``):

========================== =================================================
Check                      Result
========================== =================================================
Floorplan                  PASS, tile core 102.55 x 85.59 um, 54.4%
Scan shift                 PASS, 5 tile chains and 45 top chains, every flop
                           seen, none unknown or wrong
Four-state reset           PASS on RTL and netlists of both levels
Flat timing                PASS in every mode and corner: func SS setup
                           +43.4 ps and hold +26.5 ps, func FF hold +9.4 ps,
                           worst boundary setup +123.4 ps
Targets                    PASS: port register skew 5.6 to 15.0 ps (under
                           20), channels 8.0 um, SLVT 1.2% tile, 19.1% top,
                           2.5% in all, combined drop at 1.25x 1.484% VDD and
                           1.294% VSS (3%), each tile at 7.124 mW in the top's
                           run
IR maps and pictures       drawn (``doc/ir_drop.rst``, ``doc/images``)
Self-tests                 PASS, each check failed on its bad input
Hand-off                   27 files with their manifest
========================== =================================================

The placed cell count (345,815 over both levels) is noted by the targets
check against the requirements' estimate of 214,000 and stays listed in
``signoff/pending``; the Sizes chapter of the specification derives the
corrected plan.
