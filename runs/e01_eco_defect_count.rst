E01: the defect count by ECO on the routed top of release 1.1.1
================================================================

Release 1.2 puts each round's defect count into bits 96:91 of its
correction word. The change was made as an ECO on the routed, filled top
of release 1.1.1 (``build/top/final.odb`` of commit 0c5431b's build, which
the release 1.2 commits rebuild unchanged). These runs were made on an
integration build that holds release 1.1.1's clean build of commit
0c5431b and the ECO of each commit named below.

What changed
------------

The patched top synthesizes to 16,724 cells against 1.1.1's 16,443, with
60 new registers: ``u_ctrl.round_counts`` (8 positions of 6 bits) and bits
54:49 of ``u_loader.head_q`` and ``spare_q``. The netlist comparison
(``eco/cone_diff.py``) found the changed endpoints by random simulation of
every register input and macro input of both netlists, then a proof of
each pair that simulation could not tell apart. Structural matching alone
had taken 2,795 endpoints for changed, because synthesis had restructured
logic that the patch does not touch. Eleven existing endpoints changed:
the D inputs of ``u_ctrl.commit_word[96:91]`` and the history SRAM's
``wd_in[53:49]``. ``wd_in[54]`` keeps its tie cell, because a count of at
most 24 never sets bit 5.

The stage copied 298 gates and the 60 flip-flops of the new cones, removed
the 11 start cells that the old cones left driving nothing (six AND gates
that held ``commit_word[96:91]`` at 0 and five tie cells on ``wd_in``),
placed the new cells in free row slots beside their pins with every start
cell locked, took out the fill where they went, clocked the new flops from
nearby ``core_clk`` leaves, stitched them in pairs into chains 40 to 42,
repaired setup and hold on the new nets with the start design held,
routed, filled and wrote the layout.

=============================== =======
Cells added, by function        Count
=============================== =======
SDFH scan flip-flops, x1 to x4  60
FAx1 full adders                19
XOR2x2                          24
OA332                           42
AO32, AO33, AO21, AOI21         47
AND2, AND3                      39
OR2, OR3, OR4                   24
NAND2, NOR2, OA21               5
Inverters, x1 to x8             103
Buffers, x2 to x12f             48
In all (fill aside)             411
=============================== =======

The list by cell and flavour is ``build/eco/top/eco_report.rpt``, which
the stage writes, and 439 fill cells went back into the gaps. A spare-cell plan for a later change of this size would need
about 60 flip-flops, 20 full adders, 25 exclusive ORs and some 250 simple
gates and buffers in the spine.

First build: port register skew (commit 06eb3bc)
------------------------------------------------

The first complete ECO gave SIGNOFF PASS on ``qdec_top_eco1`` (30 checks),
with 409 cells added and setup at SS +73.7 ps. The project's targets check
then failed on one target of the specification::

    FAIL  slow: u_tile7 port registers and spine registers differ by 21.6 ps (under 20)

Release 1.1.1 has 15.2 ps there. The stage had joined each new flop to
the nearest leaf with room, at most three new sinks a leaf, and one such
leaf also clocked spine registers that talk to ``u_tile7``'s ``bc_*`` and
``rd_*`` pins, which arrived 6 ps later. A second attempt gave the new
flops eleven leaves of their own, each a copy of its nearest start leaf's
buffer on that buffer's input net. That left every start leaf's load as
it was but loaded the nets above them, and the skew rose at six tiles (19.1
to 25.4 ps), with flat hold at FF down to 3.2 ps. The third attempt, kept
in commit 604bd28, finds the spine's port registers by tracing the logic
from every tile's ``bc_*`` and ``rd_*`` pins to the first flip-flops (348
registers) and keeps the new flops off their 42 leaves and off nets that
reach a tile's clock pin:

========= ============= =================== ==================
Tile      Release 1.1.1 First build         Commit 604bd28
========= ============= =================== ==================
u_tile0   12.4 ps       --                  15.3 ps
u_tile2   16.1 ps       --                  17.0 ps
u_tile3   19.0 ps       --                  19.9 ps
u_tile7   15.2 ps       21.6 ps             18.6 ps
others    13.8 to 15.3  --                  13.8 to 15.2 ps
========= ============= =================== ==================

The skew at the other tiles still moved by up to 2.9 ps, because the
router rewired part of the clock tree's leaf nets around the new cells
(2,003 nets rerouted in all). ``u_tile3`` keeps 0.1 ps of margin.

Sign-off of commit 604bd28's ECO
--------------------------------

``make signoff-eco THREADS=6`` on the integration build, beside another
build, gave SIGNOFF PASS::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 11 changes
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 2532 s
    PASS  mutants      2 of 2 items passed, 2872 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS qdec_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check counted 411 cells added, 11 removed (the ``except``
list), 0 resized, 0 moved and 2,003 nets rerouted.

======================================= =============== ===============
Top, sign-off                           Release 1.1.1   ECO (604bd28)
======================================= =============== ===============
Setup, func, SS / TT / FF (ps)          +74.3 / +287.7  +74.5 / +286.4
                                        / +341.8        / +341.6
Hold, func, SS / TT / FF (ps)           +21.0 / +14.4   +21.0 / +11.2
                                        / +8.3          / +0.02
Setup, shift, SS (ps)                   +743.9          +743.9
Port register skew, sign-off (ps)       16.4            21.3
Power at the peak window, TT (mW)       63.93           64.11
Static drop at 1x, worst rail           1.990%          1.991%
Combined drop at 1.25 times, VDD / VSS  1.119% / 0.969% 1.121% / 0.970%
Wire length (um)                        512,790         527,960
Vias                                    288,192         303,791
Router and DRC violations               0 and 0         0 and 0
Placed cells (taps and fill aside)      21,833          22,233
Mutants, main and control               27/30, 19/20    27/30, 20/20
Lines and branches covered              92.9%, 91.9%    92.9%, 91.9%
Bench list (rtl_simulation_s)           29.7 s          43.0 s
Run time, start database to GDS         --              367 s
======================================= =============== ===============

Sign-off's own port skew figure (``port_skew_ns``) has no limit in the
specification's limits file, and its own ``clocks`` check passed. The
specification's 20 ps between the spine and each tile's port registers is
measured by the flat timing of both levels above.

The hold slack at FF is +0.02 ps, on the scan links that the ECO made
between a new flop and the old flop after it in its chain
(``u_ctrl.round_counts[9]`` into ``u_ctrl.cmd_arg[1]/SI``). The repair held
them to the flow's hold margin on the stage's estimates, and the extracted
wires took the rest. It meets the limit, with no margin. A later ECO
should repair its new scan links with a larger margin.

The bench list took 43.0 s at a one-minute load of 13.6 mean and 18.3
highest on 15 cores, with another build on the machine, against a budget
of 40 s. The patched bench checks each word's count against its beats, and
``bench_survivors`` has two more streams.

Own checks
----------

On the same build: scan shift through all 45 chains passed, and the chain
check held chains 40 to 44 to the integration guide's table of release 1.2
(925, 941, 929, 911 and 9 flip-flops, none inverting); it failed on the
chains of 1.1.1, as it must. The four-state reset simulation passed on the
patched RTL and on the ECO's netlist. Flat timing across both levels
passed in every mode and corner: func SS setup +36.7 ps and hold +21.3 ps,
FF hold +2.5 ps. The targets check passed, with ``tile_repair_cells``
missed and listed as in release 1.1.1.

The stage's own timing report gives setup at SS of -30.8 ps. These paths
run from ``core_rst_n`` through the reset synchronizer's test bypass into
the new cones, under the 1,000 ps bound on the reset inputs. They exist
only in the flow's constraints, which leave ``test_mode`` free so that
repair also sees the shift paths. Sign-off's mode ``func`` holds
``test_mode`` at 0, which blocks them, and mode ``shift`` times them in its
10 ns cycle, where they pass.

Not checked here: the hand-off views of the ECO's top on this build, and
the model's check beyond the 160-stream run that showed its count check
passing and failing on a model that miscounts (31 count errors in 20
streams).
