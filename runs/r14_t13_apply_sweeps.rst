R14 and T13: sign-off with every apply reset point decoded
==========================================================

Commit 0b04a34 changes only the sign-off list of both levels: its
``ring_apply`` entry is now ``+test=ring_apply +short +sweep_step=1
+probe_every=1``. With ``+short`` alone the bench took every fifth point
of each apply sweep and decoded the probe only at the first point of each
sweep. The design, the constraints, the layout scripts and the testbench
are those of release 1.3 (commit 516fdd1).

Build
-----

The machine was new, so the build folder started empty. ``make THREADS=8
gds views top-gds`` laid out both levels from commit 516fdd1's design
files (21:36 to 21:45 UTC on 2026-12-25), and ``make signoff THREADS=8``
then ran on that build at commit 0b04a34, alone on the machine. The list
is read only by sign-off's bench, gate-level, coverage and mutant checks,
so the layout stages did not run again. The tile's sign-off ran from
22:01 to 22:16 UTC (893 s) and the top's from 22:16 to 22:48 (1,920 s).
Both gave SIGNOFF PASS:

* R14, the tile: 28 checks passed, ``goals`` with its 7 items among them;
  mutants 28 of 30 and 18 of 20; lines 99.6% and branches 98.8%.
* T13, the top: 29 checks passed, ``levels`` reading R14's report and
  ``goals`` with its 8 items; mutants 27 of 30 and 20 of 20; lines 92.9%
  and branches 91.9%.

Both runs wrote their figures to ``runs/signoff.csv``, which came out
unchanged: every recorded figure equals R13's and T12's. The setup and
hold slack of every mode and corner, the power, the cell counts and the
IR drop equal those of record V06, and the mutant draws gave the same
survivors (tile 23, 26 and control 105 and 107; top 1, 3 and 6).

``make signoff`` exited with status 0 after 4,321 s. Its own checks and
the hand-off ran after the two sign-off runs and all passed: the floorplan
check, scan shift, the four-state reset simulation, flat timing (``func``
setup +41.8 ps and ``shift`` +478.2 ps at SS, hold +15.4 ps at SS and
+9.6 ps at FF, as in record V06), the targets check with 0 failed, the IR
maps, the pictures, every self-test, and the hand-off check with its 12
sessions within 0.1 ps of sign-off's. The build rewrote the IR maps, the
pictures and ``doc/ir_drop.rst`` with the same figures; the committed ones
from release 1.3's build stay.

The apply sweeps
----------------

The ``ring_apply`` run resets at each of 12 ring reset points, from the
ring cycle before the apply is taken until after ``ring_ready`` returns,
and at each of 26 core reset points: every core cycle from 3 before the
request to 6 after it, one in each later ring cycle, and six core cycles
around the fall of the acknowledge. After each it decodes the probe,
whose words tell which weight set every tile holds. Each log below was
read for the line that each point prints:

====== ============================== ======= ======== ======== =========
Run    Log                            Ring    Core     Mixed or Wall time
                                      points  points   not      (s)
                                      applied applied  decoded
====== ============================== ======= ======== ======== =========
R14    RTL bench                      12/12   10/26    0 / 0    36.9
R14    synthesized netlist, 4 starts  12/12   10/26    0 / 0    36.8-38.0
R14    final netlist, 4 starts        12/12   10/26    0 / 0    57.5-57.9
T13    RTL bench                      12/12   10/26    0 / 0    39.0
T13    synthesized netlist, 4 starts  12/12   10/26    0 / 0    38.7-40.7
T13    final netlist, 4 starts        12/12   10/26    0 / 0    39.0-40.0
====== ============================== ======= ======== ======== =========

The other 16 core points left the default set.

All 18 logs of the two runs end in ``BENCH PASS``, and every point held
the same set in all 18. The starts are sign-off's three random starts
and all ones. The final netlist of the tile run is the tile's routed
netlist in every tile of the top's RTL, and that of the top run the top's
routed netlist with the tiles' views.

The core reset points up to 6 core cycles after the request left the
applied set: the request was still up when the core left reset, and the
apply completed. Every later point left the default set, the core reset
having cleared the copy. Every ring reset point left the applied set. In
an idle decoder the core copies within a few core cycles of the ring edge
that takes the apply, before the next ring edge at which a ring reset can
act, so a ring reset here lands either before the apply is taken (which
then completes, and ``ring_done`` reads 1) or after the copy (``ring_done``
reads 0). The outcome of a ring reset before the core has read the
request is reached only with the decoder busy, at the list's busy point,
where the stream keeps the default set.

Excerpt of the top's report::

    PASS  bench        16 of 16 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 586 s
    PASS  drc          3 of 3 items passed, 1438 s
    PASS  mutants      2 of 2 items passed, 1918 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the items ``synth/test=ring_apply,short,sweep_step=1,probe_every=1``
and ``final/test=ring_apply,short,sweep_step=1,probe_every=1`` of
``gatesim`` each reading "passes from seed1, seed2, seed3, ones".

Time
----

============= ================= ========== ============== ==========
Run           Load, mean / high Bench list ``ring_apply`` Sign-off
============= ================= ========== ============== ==========
R14, tile     7.4 / 8.7         68.7 s     36.9 s         893 s
T13, top      6.7 / 11.6        71.0 s     39.0 s         1,920 s
============= ================= ========== ============== ==========

The load is the one-minute load on 15 cores that sign-off sampled over
each run. The bench list now takes 68.7 s and 71.0 s against its budget
of 40 s, which it misses; ``signoff/pending`` lists it as
``bench_list_seconds``. In R13 and T12 the list took 31.0 s and 33.9 s,
and the old ``ring_apply`` entry alone took 6.4 s in a run of this
session beside the layout. The tile's sign-off took 893 s against R13's
750 s, and the top's 1,920 s against 1,758 s, its mutant check 1,918 s
against 1,757 s.

``.ci/run`` on a clean clone of commit c20775d, with an empty HOME and
alone on the machine, passed in 953 s (CI of commit 6a04089: 897 s). It
runs the new list in the bench, coverage and mutant checks of both levels.
