T06: the top's whole sign-off in the release 1.1 build
======================================================

``make signoff THREADS=8`` ran the top's whole sign-off after the tile's
(run R08) on the clean checkout of commit 2c8e2d9. The top was laid out
on the tile views of the same build, and the routed top is the same, in
its cell counts and slack, as the last layout of run T05. Every check but
one passed. The mutant check caught 25 of 30 mutants drawn over all
modules, under its bar of 26 (85%), and 16 of 20 in control logic::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 62 s
    PASS  electrical   13 of 13 items passed, 63 s
    PASS  slack        36 of 36 items passed, 63 s
    PASS  corners      11 of 11 items passed, 67 s
    PASS  crossings    6 of 6 items passed, 76 s
    PASS  constrained  19 of 19 items passed, 159 s
    PASS  clocks       16 of 16 items passed, 159 s
    PASS  sdc          21 of 21 items passed, 159 s
    PASS  exceptions   3 of 3 items passed, 159 s
    PASS  rtl          6 of 6 items passed, 226 s
    PASS  bench        15 of 15 items passed, 234 s
    PASS  routing      6 of 6 items passed, 276 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 317 s
    PASS  macros       19 of 19 items passed, 340 s
    PASS  power        4 of 4 items passed, 386 s
    PASS  gatesim      22 of 22 items passed, 429 s
    PASS  ir           2 of 2 items passed, 455 s
    PASS  drc          3 of 3 items passed, 1476 s
    FAIL  mutants      1 of 2 items passed, 1852 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL qdec_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, 

The survivors, as the check reports them::

    survivor 1 (all): rtl/common/qdec_clock_gate.sv:10: ... clk inverted at pin CLK of
      u_tile7.g_vertex[2].u_vertex.u_record0_gate.u_icg
    survivor 3 (all): rtl/top/qdec_blossom_table.sv:59: bit 4 of ... 'found = 8'(index);' stuck at 0
    survivor 6 (all): rtl/tile/qdec_vertex.sv:83: u_tile7.g_vertex[15].u_vertex.owner[6] stuck at 1
    survivor 28 (all): rtl/tile/qdec_edge.sv:69: 'carry_propagate[i] && carry_generate[i-span]' stuck at 1
      ... in the logic of u_tile2.g_edge[63].u_edge.slack
    survivor 29 (all): rtl/tile/qdec_tile_node.sv:349: u_tile7.g_vertex[14].u_vertex.defect inverted
      in 'speed[v] == SPEED_SHRINK && defect[v]'

Release 1.0's draw left the first three (run T04, 27 of 30). The draw
follows the RTL's text, and the clock gates of release 1.1 changed the
tile's files, so 28 and 29 are new draws. A separate run of the mutant
check with the full ``directed`` and ``workload`` runs added to the
sign-off list caught the same 25 of 30, so no run of the locked testbench
catches them. The testbench is locked for release 1.1, so the check is
listed in ``signoff/pending`` (``qdec_top:mutants:all``) with the tests
that would catch each survivor in ``tb/pending.rst``, and the top is not
signed off in this release. With that row a run ends SIGNOFF OPEN.

Slack by mode and corner (ps):

====== ====== ========= ========= ========= =========
Mode   Check  Release   SS        TT        FF
====== ====== ========= ========= ========= =========
func   setup  1.0       +70.8     +282.1    +340.1
func   setup  1.1       +74.3     +287.7    +341.8
func   hold   1.0       +25.6     +14.6     +9.2
func   hold   1.1       +21.0     +14.4     +8.3
shift  setup  1.0       +704.0    +792.0    +831.5
shift  setup  1.1       +743.9    +823.9    +854.1
shift  hold   1.1       +21.0     +14.4     +8.3
====== ====== ========= ========= ========= =========

============================== ================= =================
Figure                         T04 (1.0)         T06 (1.1)
============================== ================= =================
Power, TT, peak window         85.2 mW           63.9 mW
of it eight tiles              57.0 mW           36.0 mW
of it three SRAMs              20.5 mW           20.5 mW
of it own logic                7.7 mW            7.5 mW
IR drop at 1x, VDD / VSS       2.004% / 2.021%   1.879% / 1.990%
Own placed cells               24,655            21,833
Port register skew (sign-off)  15.6 ps           16.4 ps
Mutants, all and control       27/30, 18/20      25/30, 16/20
Coverage, lines and branches   92.9%, 91.9%      92.9%, 91.9%
Bench simulation               28.8 s            28.3 s
============================== ================= =================

Each SRAM counts its Liberty power plus the requirements' 4 mW (6.82 mW).
The machine's one-minute load during the run averaged 7.3 on 15 cores,
with 10.0 at most. The project's own checks then passed on this build:
the floorplan check, scan shift through all 45 chains, the four-state
reset runs, flat timing (func setup +36.7 ps at SS, hold +7.8 ps at FF,
port register skew 12.4 to 19.0 ps), the targets check with the tile's
repair cells as its one listed miss, the IR maps and pictures, the
hand-off and its checks, and every check's run on bad input. ``make
signoff`` exited non-zero after 3,649 s, on the top's mutant check alone.
