R08: the tile's whole sign-off in the release 1.1 build
=======================================================

``make signoff THREADS=8`` ran on a clean checkout of commit 2c8e2d9 (the
release 1.1 commit, with an empty build folder). It synthesized and laid
out the tile at eight threads, wrote its views, and signed it off with
``signoff run signoff/qdec_tile.toml --record``. The routed tile is the
same, byte for byte in its DEF, as the last layout of run R07. The run
passed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  lvs          7 of 7 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  macros       7 of 7 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  electrical   13 of 13 items passed, 107 s
    PASS  slack        30 of 30 items passed, 108 s
    PASS  corners      11 of 11 items passed, 111 s
    PASS  crossings    4 of 4 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 462 s
    PASS  bench        15 of 15 items passed, 474 s
    PASS  clocks       16 of 16 items passed, 518 s
    PASS  constrained  19 of 19 items passed, 518 s
    PASS  exceptions   3 of 3 items passed, 518 s
    PASS  sdc          21 of 21 items passed, 519 s
    PASS  rtl          6 of 6 items passed, 527 s
    PASS  routing      6 of 6 items passed, 619 s
    PASS  drc          3 of 3 items passed, 634 s
    PASS  gatesim      22 of 22 items passed, 642 s
    PASS  power        4 of 4 items passed, 691 s
    PASS  ir           2 of 2 items passed, 719 s
    PASS  mutants      2 of 2 items passed, 803 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack by mode and corner, as sign-off gives it over all paths, port paths
included (ps):

====== ====== ========= ========= ========= =========
Mode   Check  Release   SS        TT        FF
====== ====== ========= ========= ========= =========
func   setup  1.0       +28.1     +142.0    +178.1
func   setup  1.1       +3.4      +129.7    +173.8
func   hold   1.0       +27.5     +16.6     +9.3
func   hold   1.1       +23.7     +16.5     +9.2
shift  setup  1.0       +80.4     +144.5    +178.1
shift  setup  1.1       +83.7     +139.1    +173.8
shift  hold   1.1       +23.7     +16.5     +9.2
====== ====== ========= ========= ========= =========

The worst setup path at SS runs from the link input ``east_grown_in[64]``,
with its 550 ps input budget, into the step limit of edge 71, a forward
edge whose check stays on the free clock. Register to register paths keep
more, and flat timing across both levels reads +36.7 ps at SS (record
V02).

============================ ================= =================
Figure                       R06 (1.0)         R08 (1.1)
============================ ================= =================
Power, TT, peak window       7.124 mW          4.497 mW
of it clock tree             2.253 mW          1.754 mW
of it registers              3.993 mW          1.891 mW
of it logic                  0.878 mW          0.852 mW
IR drop, worst rail, 1x      0.246% (VSS)      0.253%
Synthesized cells            32,526            32,992
Placed cells                 40,145            37,464
Clock skew, port registers   26.4 ps           30.3 ps (limit 50)
Mutants, all and control     28/30, 20/20      27/30, 15/20
Coverage, lines and branches 99.6%, 98.8%      99.6%, 98.8%
Bench simulation             37.5 s            33.2 s
============================ ================= =================

The machine's one-minute load during the run averaged 7.7 on its 15
cores, with 9.0 at most (``build/signoff/qdec_tile.load``), from the run's
own parallel checks. The mutant check drew another set of mutants from the
gated RTL: the survivors and the tests that would catch them are in
``tb/pending.rst``. Both bars (85% and 70%) are met. Nothing failed and
nothing was skipped beyond the checks that do not apply.
