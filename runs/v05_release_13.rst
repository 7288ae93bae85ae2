R12, T10 and V05: release 1.3
=============================

Release 1.3 is commit 4a24a8d. It carries release 1.2's defect count in
its sources, adds spare cell groups to both levels and lays both levels
out anew with setup and skew margins for a later metal-only change. The
layouts that led to it are record R11 and T09.

Clean build (R12 and T10)
-------------------------

On a clean clone of commit 4a24a8d with an empty build folder, ``make
signoff THREADS=8`` ran in 4,515 s (05:53 to 07:08 UTC on 2026-12-25) and
exited with status 0. ``.ci/run`` on another clean clone of the same
commit, with an empty ``HOME``, shared the machine from 05:53 to 06:17 and
passed in 1,438 s. Both levels gave SIGNOFF PASS:

* R12, the tile: 28 checks passed, ``goals`` with its 7 items among them;
  mutants 28 of 30 and 18 of 20; the bench list 42.4 s at a one-minute
  load of 14.8 mean and 22.2 highest on 15 cores, with CI running beside
  it.
* T10, the top: 29 checks passed, ``levels`` reading R12's report and
  ``goals`` with its 8 items; mutants 27 of 30 and 20 of 20; the bench
  list 34.0 s at a load of 6.8 mean and 10.3 highest.

Excerpt of T10::

    PASS  slack        36 of 36 items passed, 67 s
    PASS  bench        16 of 16 items passed, 256 s
    PASS  ir           2 of 2 items passed, 453 s
    PASS  drc          3 of 3 items passed, 1372 s
            note: the deck ran on 250 of the die's 1250 windows; --seed draws others
            note: 212196 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1828 s
            note: survivor 1 (all): rtl/common/qdec_clock_gate.sv:10: ... inverted at pin CLK of u_tile7.g_vertex[2].u_vertex.u_record0_gate.u_icg
            note: survivor 3 (all): rtl/top/qdec_blossom_table.sv:59: bit 4 of the value after 'found = 8'(index);' stuck at 0 ...
            note: survivor 6 (all): rtl/tile/qdec_vertex.sv:83: u_tile7.g_vertex[15].u_vertex.owner[6] stuck at 1 ...
            note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The survivors are those of release 1.2: tile 23, 26 and control 105 and
107, top 1, 3 and 6 (``tb/pending.rst``). The top's control mutant 107,
a survivor of release 1.1.1's top, was set aside by the command's rule
for RAM pins and redrawn, and the redrawn mutant was caught. Both runs
wrote their figures to ``runs/signoff.csv`` (``--record``), which the
release runs then compare with.

By the file times of the build, the tile took 110 s from synthesis to its
timing views and 1,028 s of sign-off, the top 100 s to its GDS and
1,834 s of sign-off, and the own checks and the hand-off 1,442 s.

Own checks
~~~~~~~~~~

Every own check passed:

* the floorplan check: synthesized cells fill 54.95% of the tile's core
  beside the keep-out, and placed cells, taps and the monitor 63.1% with
  the spares and 62.6% without them (at most 70%); 375 spares and 75 tie
  cells in 25 complete groups, none in the keep-out or on a clock net;
  the five chains with 6,571 flip-flops, the 25 spare flip-flops on none;
* scan shift through the tile's 5 chains and the top's 45, none
  inverting, with the 272 spare flip-flops of both levels left out. The
  tile's chains hold 1,472 to 1,474 flip-flops on ``core_clk`` and 681 on
  ``ring_clk``, as in release 1.1.1, and the top's chains 40 to 44 hold
  928, 926, 926, 926 and 9 (release 1.2: 925, 941, 929, 911 and 9);
* the four-state reset simulation on the RTL and the routed netlists of
  both levels, with no judged output unknown;
* flat timing in both modes at both corners (below), each session with
  99.86% of its drivers annotated and the 3,608 open spare outputs left
  out;
* the targets check, 0 failed (below);
* the IR maps with the superposition runs, the pictures and every
  self-test.

The two flat sessions of mode ``func`` stop at the timer's check of
unconstrained endpoints, after they have written their figures, on the
15 top inputs ``syn_data[63:49]``, which drive nothing. The summary reads
these as inputs that drive nothing and passes, as in release 1.2's build.
The superposition run at 10 mW a tile (``qdec_top.tile10mw``) gives
SIGNOFF FAIL on ``ir``, 2.135% on VDD against 2.1%, which its make rule
allows. It counts each tile at over twice its power, only to fit the lines
of the IR page, as in release 1.2's build.

Hand-off
~~~~~~~~

``make handoff`` wrote 32 files. Its check put all twelve sessions within
0.1 ps of sign-off's, at most 0.01 ps at an endpoint, and found
``core_clk`` and ``ring_clk`` marked as clocks in both abstracts. The
manifest names the commit as dirty, because ``make ir-maps`` and ``make
pictures`` rewrite ``doc/ir_drop.rst`` and ``doc/images`` in the checkout
and ``--record`` writes ``runs/signoff.csv``. Those files are committed
beside this record as the build wrote them.

The abstracts' pin sections were compared with release 1.1.1's, whose top
release 1.2's build rebuilt and whose hand-off it holds. Here ``$REL12``
and ``$REL13`` stand for the build folders of releases 1.2 and 1.3, and
the comparison takes each LEF up to its ``OBS``::

    pins() { sed -n '/^ *OBS/q;p' "$1"; }
    diff <(pins $REL12/tile/qdec_tile.lef) <(pins $REL13/tile/qdec_tile.lef)
    diff <(pins $REL12/handoff/qdec_top/qdec_top.lef) \
         <(pins $REL13/handoff/qdec_top/qdec_top.lef)

The tile's difference is empty, over all 1,259 pins. The top's is not: of
its 315 pins, 76 lie at other heights on the same edge, with the same
names, directions, layer and size. They are the 64 bits of ``syn_data``,
each 0.384 um higher, and ``core_rst_n``, ``ring_rst_n``, ``ring_clk``,
``ring_shift``, ``ring_apply``, ``ring_capture``, ``ring_ready``,
``ring_done``, ``scan_en`` and ``test_mode`` on the west edge and
``corr_ready`` and ``corr_valid`` on the east edge. The ECO top of release
1.2 keeps 1.1.1's pins, so the same 76 differ against it. The pin script
fixes only each pin's edge, its band level with the spine and each bus's
order, and leaves the slots to the pin placer. The floorplan and pin
scripts are those of 1.1.1, while the top's synthesized netlist, which
now holds the defect count, is new, and the placer chose other slots for
it. The integration guide (Layers) lists the new places. Design review row L5
expected an empty difference at both levels, which holds at the tile
only.

Spare cells
~~~~~~~~~~~

The targets check counted every spare by type against the plan:

============ ==== ====
Cell         Tile Top
============ ==== ====
``SDFHx1``   25   72
``FAx1``     25   24
``XOR2x1``   25   24
``AND2x2``   25   24
``OR2x2``    25   24
``NAND2x1``  25   24
``NOR2x1``   25   24
``AO21x1``   25   24
``AOI21x1``  25   24
``OAI21x1``  25   24
``AO22x1``   25   24
``INVx2``    50   48
``BUFx2``    50   24
Spares       375  384
``TIELOx1``  75   72
============ ==== ====

Every spare and tie cell is fixed, every spare output open and every spare
input on its own group's tie nets, and no spare or tie pin is on a net of
``core_clk`` or ``ring_clk``. The tile's groups lie at a pitch of 20.24 by
16.98 um, beside the vertex elements (13 groups), the edge elements (10)
and the links (2), as ``build/tile/spares.rpt`` names the nearest unit.
The top's lie at 40.10 by 25.58 um in two rows along the spine, beside the
controller (11), the ingress (4), the committer (4), the loader (1) and
the ring control (1), with no unit near the other 3 (``build/top/
spares.rpt``). The floorplan chapter (Spare cells, Placement) gives the
places.

``make signoff`` does not run ``make spare-wire-delay``. The script was
run from a worktree of the same commit on the release build's spares logs
(``make spare-wire-delay TILE=$REL13/tile TOP=$REL13/top``, with the
report in that worktree's own build folder). It gave the longest
connection as built as 23.2 um and 20.0 ps in the tile and 44.1 um and
37.7 ps at the top, the figures that the goals were set from.

Release runs (V05)
------------------

On the same build, ``signoff run NAME.toml --release -j 8`` ran for
``qdec_tile`` and then ``qdec_top``, each with its own output folder and
alone on the machine (07:08 to 07:57 UTC). Both gave SIGNOFF PASS under
the release bars, and the record check held every figure to the
``runs/signoff.csv`` that R12 and T10 had written, 18 of 18 at each level.

============= ======= ================= ============ ==========
Configuration Time    Load, mean / high Mutants      Bench list
============= ======= ================= ============ ==========
``qdec_tile`` 993 s   7.8 / 9.6         28/30, 18/20 42.6 s
``qdec_top``  1,949 s 7.1 / 12.5        27/30, 20/20 35.2 s
============= ======= ================= ============ ==========

Excerpt of the top's run::

    PASS  slack        36 of 36 items passed, 205 s
    PASS  bench        16 of 16 items passed, 272 s
    PASS  drc          3 of 3 items passed, 1508 s
    PASS  mutants      2 of 2 items passed, 1945 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run passed 29 checks, ``levels`` not applying. Every figure of
both release runs equals the clean build's, the bench lists aside, and the
mutant draws gave the same survivors. The tile's bench list took 42.6 s
alone on the machine, over the budget of 40 s, and the top's 35.2 s.

The 63 ``core_clk`` leaves that clock the spine's port registers, which
the integration guide names, were traced on the routed top of this build
with the timer, from every tile's ``bc_*`` and ``rd_*`` pins to the first
flip-flops, as the flow's clock stages find those registers. That gives
348 registers, as in release 1.2, on 63 leaves in place of 42.

Release 1.3 before and after
----------------------------

Sign-off figures of each level against release 1.1.1 and release 1.2, in
ps where not marked. The tile of release 1.2 is that of 1.1.1, and the
top of 1.2 is its ECO (runs R10, T08 and E02 of record V04, and record
E01). Hold is the same in both modes at every level and release.

================================= ================ ================
Tile                              1.1.1 and 1.2    1.3
================================= ================ ================
Setup, func, SS / TT / FF         +3.4 / +129.7    +36.4 / +145.4
                                  / +173.8         / +178.8
Setup, shift, SS / TT / FF        +83.7 / +139.1   +66.8 / +145.4
                                  / +173.8         / +178.8
Hold, SS / TT / FF                +23.7 / +16.5    +16.0 / +13.3
                                  / +9.2           / +8.1
Placed cells, without / with      37,464           37,146 / 37,596
spares
Repair cells, without spares      1,345            1,051
Utilization, synthesized area     54.8%            54.95% (55.52%
                                                   with spares)
Cell area, sign-off (um2)         5,745            5,728
Power at the peak window, TT      4.497 mW         4.532 mW
Static drop at 1x, VDD / VSS      0.194% / 0.253%  0.131% / 0.156%
Static drop at 1.25x, VDD / VSS   0.243% / 0.316%  0.163% / 0.196%
Wire length (um)                  322,885          318,051
Router and DRC violations         0 and 0          0 and 0
Deck markers in stock rules       29,573           28,261
Sign-off run, release             808 s            993 s
================================= ================ ================

================================= ================ ================ ================
Top                               1.1.1            1.2 (ECO)        1.3
================================= ================ ================ ================
Setup, func, SS / TT / FF         +74.3 / +287.7   +74.5 / +286.4   +92.6 / +327.5
                                  / +341.8         / +341.6         / +369.1
Setup, shift, SS / TT / FF        +743.9 / +823.9  +743.9 / +823.9  +800.9 / +831.9
                                  / +854.1         / +854.6         / +850.4
Hold, SS / TT / FF                +21.0 / +14.4    +21.0 / +11.2    +25.7 / +15.1
                                  / +8.3           / +0.02          / +10.3
Top's own placed cells, without   21,833           22,233           22,263 / 22,719
/ with spares
Both levels, without / with       321,545          321,945          319,431 / 323,487
spares
Design area, router (um2)         79,156 (64%)     79,216 (64%)     79,308 (64%)
Power at the peak window, TT      63.93 mW         64.11 mW         64.43 mW
Static drop at 1x, VDD / VSS      1.879% / 1.990%  1.889% / 1.991%  1.888% / 1.993%
Static drop at 1.25x, VDD / VSS   2.349% / 2.488%  2.361% / 2.488%  2.359% / 2.491%
Combined at the tiles, 1.25x,     1.119% / 0.969%  1.121% / 0.970%  1.047% / 0.853%
VDD / VSS
Wire length (um)                  512,790          527,960          513,781
Router and DRC violations         0 and 0          0 and 0          0 and 0
Deck markers in stock rules       214,470          216,401          212,196
Sign-off run, release             1,869 s          2,281 s          1,949 s
================================= ================ ================ ================

The drop at 1.25 times is the sign-off drop times 1.25, as the IR drop
page derives it. No page was generated for the ECO's top, so its figure
at 1.25 times is that product of its sign-off run. The release run times
of 1.1.1 and 1.2 are those of record V04, whose runs also had the machine
to themselves.

Flat timing of both levels, from the flat check of each build (the ECO's
from its own check in release 1.2's build):

================================= ================ ================ ================
Flat, both levels                 1.1.1            1.2 (ECO)        1.3
================================= ================ ================ ================
Setup, func, SS                   +36.7            +36.7            +41.8
Setup, shift, SS                  +580.0           +580.2           +629.4
Hold, SS                          +21.8            +21.3            +23.0
Hold, FF                          +7.8             +2.5             +7.9
================================= ================ ================ ================

Port register skew at SS, flat, in ps:

=========== ======= ========= =====
Tile        1.1.1   1.2 (ECO) 1.3
=========== ======= ========= =====
``u_tile0`` 12.4    15.3      11.3
``u_tile1`` 13.8    13.8      11.3
``u_tile2`` 16.1    17.0      10.5
``u_tile3`` 19.0    19.9      11.8
``u_tile4`` 14.9    15.1      11.1
``u_tile5`` 14.6    15.2      11.4
``u_tile6`` 15.3    15.1      10.6
``u_tile7`` 15.2    18.6      11.5
=========== ======= ========= =====

The tile gains 33 ps of setup at SS in mode ``func``, from the link split
of 0.35 / 0.15 / 0.50 ns and the setup repair to 25 ps (record R11), and
gives up 7.7 ps of hold at SS and 1.2 ps at FF, which keep +16.0 and
+8.1 ps against the goal of +3 ps. Its worst path is still a link input,
``east_grown_in[16]`` to ``g_edge[45].u_edge.limit[0]``, while flat timing
gives that link +149.0 ps or more. The tile has 318 fewer placed cells
without the spares and 294 fewer repair cells, and draws 0.8% more power.
The top gains 18 ps of setup at SS and keeps 10.3 ps of hold at FF, where
release 1.2 had 0.02 ps. Every tile's port register skew falls by 2.5 to
8.1 ps from release 1.2's, to 11.8 ps at most.

Build times, as ``make signoff THREADS=8`` on a clean checkout: release
1.1.1 4,099 s, release 1.2 7,287 s with its ECO and other work on the
machine, release 1.3 4,515 s with CI beside it for its first 1,438 s.
CI took 1,438 s against its aim of 1,200 s.

What failed or was not checked
------------------------------

Nothing failed in ``make signoff`` or in the release runs. These went
against expectation or stay open:

* The top's abstract moved 76 pins (above), against the expectation of
  design review row L5 and of the earlier integration guide. It is listed
  as ``top_pin_places`` in ``signoff/pending``; no fix was tried in this
  release, since the pin script leaves each pin's slot to the pin placer
  and a fix needs the top laid out again from a pin plan of every slot.
* The bench list took 42.4 s in R12 and 42.6 s in the tile's release run,
  over the budget of 40 s, the second alone on the machine. It stays
  listed as ``bench_list_seconds`` in ``signoff/pending``, with these
  figures.
* CI took 1,438 s against its aim of 1,200 s (``ci_seconds``).
* The tile's power at the requirements' peak is now estimated at 7.499 mW,
  at which the tile's own drop is 0.270% on VDD and 0.324% on VSS at 1.25
  times, inside its share of 0.375% (IR drop page), and the row
  ``tile_peak_ir_drop`` has left ``signoff/pending``.
* The release build places 319,431 cells without the spares and 323,487
  with them, 1.49 and 1.51 times the estimate of 214,000, as the row
  ``placed_cells`` now gives.
* The DRC deck ran on a sample of windows, 36 of 99 at the tile and 250 of
  1,250 at the top, as the command draws them.
* The spare connections' delay is not timed by ``make signoff``, and was
  timed on the release build's groups as above.
* The top's timing at SS and FF, its power and its IR drop rest on the
  typical-only SRAM models and are estimates.
