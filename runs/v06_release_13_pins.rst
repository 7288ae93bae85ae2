R13, T11, T12 and V06: release 1.3 with release 1.1.1's top pins
================================================================

Release 1.3 is now commit 516fdd1. Its design is that of the first
release build of 1.3, commit 4a24a8d (record V05), with one change at the
top: every pin is drawn in the slot that it has in release 1.1.1's
abstract, so that the abstracts of both levels keep release 1.1.1's pins.
The top is laid out again around those pins, and its clock ECO was
adjusted twice on the way, for the port register skew and for the clock
slew at the registers. The tile is unchanged: its layout, views and
sign-off figures equal those of record V05.

Top pins
--------

In the build of 4a24a8d the pin placer put 76 of the top's 315 pins in
other slots than in release 1.1.1, because the top's netlist now holds the
defect count (record V05). The pin stage now draws each signal pin from
``flow/top/pin_slots.tcl``, one shape a pin, which ``scripts/top_pin_slots.py``
wrote from the top abstract of release 1.1.1's release build (commit
0c5431b, its hand-off LEF). The stage stops if a port has no slot, a slot
names no port, or a slot leaves the spine's band. It was seen to stop on
two bad plans, one without ``syn_data[5]`` and one with ``ring_done``
100 um lower::

    pins: ports without a slot: 1 ({syn_data[5]}), slots without a port: 0 ()
    pins: ring_done from 22.816 to 22.848 um on M6 lies outside the band 106.99000000000001 to 143.0 um on M6

The message has given three decimals since.

Here ``$REL111`` holds the two LEF files of release 1.1.1's hand-off and
``$REL13`` is this release's build folder. The comparison takes each LEF
up to its ``OBS``::

    pins() { sed -n '/^ *OBS/q;p' "$1"; }
    diff <(pins $REL111/qdec_tile.lef) <(pins $REL13/tile/qdec_tile.lef)
    diff <(pins $REL111/qdec_top.lef) <(pins $REL13/handoff/qdec_top/qdec_top.lef)

Both differences are empty, over 1,259 pins of the tile and 315 of the
top. The tile's hand-off LEF gives the same empty difference.

Port register skew
------------------

With the pins back in their old slots the top placed differently, and the
spine registers that meet the tiles spread by 16.8 ps on the routed and
extracted layout, against 11.2 ps in 4a24a8d's build. The clock ECO
stopped at 14.7 ps for ``u_tile3``, its aim being 15 ps, and flat timing
read 15.56 ps there, over the target:

=========== ========================== =========================
Tile        Flat skew at SS, aim 15 ps Flat skew at SS, aim 13 ps
=========== ========================== =========================
``u_tile0`` 13.67                      11.64
``u_tile1`` 13.53                      11.78
``u_tile2`` 14.55                      12.12
``u_tile3`` 15.56                      13.13
``u_tile4`` 14.60                      12.17
``u_tile5`` 13.98                      11.55
``u_tile6`` 13.45                      10.70
``u_tile7`` 13.51                      11.79
=========== ========================== =========================

The ECO's estimate reads the tile from its port register table, and it
came out 0.9 ps below flat timing at ``u_tile3`` here and up to 1.2 ps
below it in 4a24a8d's build. The ECO now aims at 13 ps. It then gave the
faster flavour to four more leaves, one each at ``u_tile0``, ``u_tile3``
(two) and ``u_tile6``, and the widest tile reads 13.13 ps.

Clock slew (T11)
----------------

The first release build of these changes, commit ada2331, passed the
tile's sign-off and every check of the top's but one:

::

    FAIL  clocks       14 of 16 items passed, 232 s
            fail slew/func/TT: 61.505 ps (at most 60), u_committer.write_word_q[110]$_DFFE_PP_/CLK; 1 of 3721 pins over
            fail slew/shift/TT: 61.505 ps (at most 60), u_committer.write_word_q[110]$_DFFE_PP_/CLK; 1 of 3721 pins over
    SIGNOFF FAIL qdec_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

That register's leaf, ``clkbuf_leaf_124_core_clk``, also clocks the
correction SRAM, whose clock pin hangs on it 36.2 um away. The clock ECO
gave it the SLVT flavour, since its registers saw 88.4 ps at SS, above
the ECO's limit of 80 ps. A timing session on the routed top then read
82.3 ps at SS and 61.8 ps at TT at the same pin, so the limit of 80 ps at
SS sat right at sign-off's 60 ps at TT and the faster flavour was not
enough. The build was stopped before its release runs.

The clock ECO now uses 75 ps at SS as its limit. A leaf over it takes the
faster flavour, and a leaf that stays over it takes the next larger buffer
that brings it under, tried on new routes and extracted wires. Leaf 124
took ``BUFx10_ASAP7_75t_SL`` (82.2 to 70.6 ps at SS), and leaf 50, which
clocks the blossom table's entries, took the faster flavour at 76.8 ps. On
the routed top the worst register then reads 53.7 ps at TT. The port
register skew and flat timing did not change. T11 is that failed run; its
slack and hold equal T12's.

The ECO's trial commands now come from the router hooks under project
names (``start_trial``, ``keep_trial``, ``undo_trial``), so that the
layout scripts hold none of the router's own commands.

Clean build (R13 and T12)
-------------------------

On a clean clone of commit 516fdd1 with an empty build folder, ``make
signoff THREADS=8`` ran in 4,074 s (09:56 to 11:04 UTC on 2026-12-25),
alone on the machine, and exited with status 0. Both levels gave SIGNOFF
PASS:

* R13, the tile: 28 checks passed, ``goals`` with its 7 items among them;
  mutants 28 of 30 and 18 of 20; the bench list 31.0 s at a one-minute
  load of 7.7 mean and 9.0 highest on 15 cores.
* T12, the top: 29 checks passed, ``levels`` reading R13's report and
  ``goals`` with its 8 items; mutants 27 of 30 and 20 of 20; the bench
  list 33.9 s at a load of 6.7 mean and 10.4 highest.

Excerpt of T12::

    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 1317 s
            note: the deck ran on 250 of the die's 1250 windows; --seed draws others
            note: 213114 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1757 s
            note: survivor 1 (all): rtl/common/qdec_clock_gate.sv:10: ... inverted at pin CLK of u_tile7.g_vertex[2].u_vertex.u_record0_gate.u_icg
            note: survivor 3 (all): rtl/top/qdec_blossom_table.sv:59: bit 4 of the value after 'found = 8'(index);' stuck at 0 ...
            note: survivor 6 (all): rtl/tile/qdec_vertex.sv:83: u_tile7.g_vertex[15].u_vertex.owner[6] stuck at 1 ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The survivors are those of record V05. Both runs wrote their figures to
``runs/signoff.csv`` (``--record``). By the file times of the build, the
tile took 110 s from synthesis to its timing views and 750 s of sign-off,
the top 83 s to its GDS and 1,758 s of sign-off, and the own checks and
the hand-off 1,373 s.

Every own check passed: the floorplan check, scan shift through all 45
chains (the top's chains 40 to 44 hold 928, 926, 926, 926 and 9 flip-flops,
as in record V05), the four-state reset simulation, flat timing in both
modes at both corners, the targets check with 0 failed, the IR maps, the
pictures and every self-test. The targets check counted the spares by type
at both levels against the plan's table, 375 in the tile and 384 at the
top, in the same groups and places as record V05 gives. On the new
placement the spare report names the controller as the nearest unit of
12 top groups, the ingress and the committer of 4 each, and the loader,
the ring control and the reduction tree of one each, with no unit near
the group at x = 99.20 um in the upper row. ``make
handoff`` wrote its files, and its check put every session within 0.1 ps
of sign-off's. The manifest names the commit as dirty, because the build
rewrites ``doc/ir_drop.rst``, ``doc/images`` and ``runs/signoff.csv``,
which are committed beside this record as the build wrote them.

``make spare-wire-delay TILE=$REL13/tile TOP=$REL13/top``, run from
another checkout on this build, gave the longest connection as built as
23.2 um and 20.0 ps in the tile and 44.1 um and 37.7 ps at the top, as in
record V05, so the goals stand.

The 348 spine port registers were traced on the routed top of this build
with the timer, from every tile's ``bc_*`` and ``rd_*`` pins to the first
flip-flops, as the flow's clock stages find them. They sit on 46 of the
top's 134 ``core_clk`` leaves, which the integration guide (Metal-only
changes) now names in place of 4a24a8d's 63 of 163. The same trace on
4a24a8d's build gives its 63 leaves of record V05 again.

Release runs (V06)
------------------

On the same build, ``signoff run NAME.toml --release -j 8`` ran for
``qdec_tile`` and then ``qdec_top``, each with its own output folder and
alone on the machine (11:04 to 11:47 UTC). Both gave SIGNOFF PASS under
the release bars, and the record check held every figure to the
``runs/signoff.csv`` that R13 and T12 had written, 18 of 18 at each level.

============= ======= ================= ============ ==========
Configuration Time    Load, mean / high Mutants      Bench list
============= ======= ================= ============ ==========
``qdec_tile`` 734 s   7.5 / 8.6         28/30, 18/20 30.9 s
``qdec_top``  1,832 s 6.6 / 10.1        27/30, 20/20 31.0 s
============= ======= ================= ============ ==========

Excerpt of the top's run::

    PASS  slack        36 of 36 items passed, 144 s
    PASS  clocks       16 of 16 items passed, 220 s
    PASS  bench        16 of 16 items passed, 316 s
    PASS  drc          3 of 3 items passed, 1402 s
    PASS  mutants      2 of 2 items passed, 1828 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run passed 29 checks, ``levels`` not applying. Every figure of
both release runs equals the clean build's, the bench lists aside, and the
mutant draws gave the same survivors, tile 23, 26 and control 105 and 107,
top 1, 3 and 6.

Release 1.3 before and after
----------------------------

Sign-off figures of the top against release 1.1.1, release 1.2 (its ECO,
record E01) and the first release build of 1.3 (4a24a8d, record V05), in
ps where not marked. Hold is the same in both modes.

================================= ================ ================ ================ ================
Top                               1.1.1            1.2 (ECO)        1.3 at 4a24a8d   1.3
================================= ================ ================ ================ ================
Setup, func, SS / TT / FF         +74.3 / +287.7   +74.5 / +286.4   +92.6 / +327.5   +64.7 / +306.2
                                  / +341.8         / +341.6         / +369.1         / +352.9
Setup, shift, SS / TT / FF        +743.9 / +823.9  +743.9 / +823.9  +800.9 / +831.9  +669.6 / +771.4
                                  / +854.1         / +854.6         / +850.4         / +813.9
Hold, SS / TT / FF                +21.0 / +14.4    +21.0 / +11.2    +25.7 / +15.1    +13.6 / +11.9
                                  / +8.3           / +0.02          / +10.3          / +9.3
Top's own placed cells, without   21,833           22,233           22,263 / 22,719  22,552 / 23,008
/ with spares
Both levels, without / with       321,545          321,945          319,431 /        319,720 /
spares                                                              323,487          323,776
Repair cells at the top           --               --               3,343            3,657
SLVT share of the top's cells     --               --               18.3%            21.1%
Design area, router (um2)         79,156 (64%)     79,216 (64%)     79,308 (64%)     79,289 (64%)
Power at the peak window, TT      63.93 mW         64.11 mW         64.43 mW         64.42 mW
Static drop at 1x, VDD / VSS      1.879% / 1.990%  1.889% / 1.991%  1.888% / 1.993%  1.887% / 1.991%
Static drop at 1.25x, VDD / VSS   2.349% / 2.488%  2.361% / 2.488%  2.359% / 2.491%  2.359% / 2.489%
Combined at the tiles, 1.25x,     1.119% / 0.969%  1.121% / 0.970%  1.047% / 0.853%  1.045% / 0.854%
VDD / VSS
Wire length (um)                  512,790          527,960          513,781          518,194
Router and DRC violations         0 and 0          0 and 0          0 and 0          0 and 0
Deck markers in stock rules       214,470          216,401          212,196          213,114
Sign-off run, release             1,869 s          2,281 s          1,949 s          1,832 s         
================================= ================ ================ ================ ================

The tile's figures are record V05's: setup at SS +36.4 ps in mode
``func`` and +66.8 ps in mode ``shift``, hold +16.0 / +13.3 / +8.1 ps at
SS / TT / FF, 37,146 placed cells without the spares and 37,596 with them,
54.95% utilization without them, 4.532 mW, 0.131% and 0.156% of static
drop at 1x.

Flat timing of both levels, from the flat check of each build:

================================= ======== ========= ============== ========
Flat, both levels                 1.1.1    1.2 (ECO) 1.3 at 4a24a8d 1.3
================================= ======== ========= ============== ========
Setup, func, SS                   +36.7    +36.7     +41.8          +41.8
Setup, shift, SS                  +580.0   +580.2    +629.4         +478.2
Hold, SS                          +21.8    +21.3     +23.0          +15.4
Hold, FF                          +7.8     +2.5      +7.9           +9.6
================================= ======== ========= ============== ========

Port register skew at SS, flat, in ps:

=========== ======= ========= ============== =====
Tile        1.1.1   1.2 (ECO) 1.3 at 4a24a8d 1.3
=========== ======= ========= ============== =====
``u_tile0`` 12.4    15.3      11.3           11.6
``u_tile1`` 13.8    13.8      11.3           11.8
``u_tile2`` 16.1    17.0      10.5           12.1
``u_tile3`` 19.0    19.9      11.8           13.1
``u_tile4`` 14.9    15.1      11.1           12.2
``u_tile5`` 14.6    15.2      11.4           11.6
``u_tile6`` 15.3    15.1      10.6           10.7
``u_tile7`` 15.2    18.6      11.5           11.8
=========== ======= ========= ============== =====

Against 4a24a8d's build, the top gives up 27.9 ps of setup at SS, which
keeps 26.7 ps above its goal of 38 ps, and 12.1 ps of hold at SS, while
hold at FF, the corner that binds, falls by 1.0 ps to +9.3 ps. The worst
setup path is inside the controller, from ``u_ctrl.u_table.ready[125]``
to ``u_ctrl.read_id[1]``, on the new placement. Flat hold falls to
+15.4 ps at SS and rises to +9.6 ps at FF, both against the goal of
+3 ps. The port register skew is 0.1 to 1.6 ps wider at each tile, and
the widest, at ``u_tile3``, keeps 1.9 ps of the 15 ps. At FF it reads
11.3 to 17.7 ps, where no limit is set. The top has 289 more placed cells
without the spares, 314 of them repair cells, and stays 448 under its
target of 23,000.

CI
--

``.ci/run`` on a clean clone of commit 11ea00c (the release commit with
its tools guide) with an empty ``HOME``, alone on the machine after the
release runs, passed in 1,218 s, over the aim of 1,200 s. The top's mutant
check took 812 s of it, after the other function checks. ``make ci`` now
runs that check as a job of its own beside them and the layout job, and
on a clean clone of commit 6a04089 ``.ci/run`` passed in 897 s, with the
mutant counts of both levels unchanged (28 of 30 and 18 of 20 at the
tile, 27 of 30 and 20 of 20 at the top). The row ``ci_seconds`` has left
``signoff/pending``.

What failed or was not checked
------------------------------

* T11, the first release build of these changes, failed sign-off's clock
  slew at TT at one register (above). It was fixed in the flow and the
  whole release was built again.
* The pin plan is written from release 1.1.1's abstract, which the
  repository does not hold. Rebuilding it needs a build of commit 0c5431b.
* The bench list took 30.9 to 33.9 s in the four runs of this build,
  within its budget of 40 s, where the same list took 42.4 s and 42.6 s
  in two runs of 4a24a8d's build. The spread between runs of the same
  list at about the same load is still not traced, so the row
  ``bench_list_seconds`` leaves ``signoff/pending`` and the figures stay
  in ``tb/pending.rst`` (Bench time).
* The DRC deck ran on a sample of windows, 36 of 99 at the tile and 250 of
  1,250 at the top, as the command draws them.
* The top's timing at SS and FF, its power and its IR drop rest on the
  typical-only SRAM models and are estimates.
