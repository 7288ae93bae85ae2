H01: tests and power figures for release 1.1.1
===============================================

Release 1.1.1 keeps the design of release 1.1 (commit 2c8e2d9). Its new
test case and power figures were made and checked on release 1.1's build
and mutant builds, which hold the same RTL and testbench. Its own release
build, of commit 2b7cf82, had not finished when this record was written,
so nothing here is a sign-off of release 1.1.1.

Mutants
-------

Each survivor of release 1.1 was traced against the good design in a
build of the bench with the mutant added behind a plusarg, before its
stream was written (``tb/pending.rst``). The case ``bench_survivors``
(commit 20f10f2) was then run against every mutant of both draws with the
mutant builds of release 1.1 (``+signoff_mutant=N``), one run a mutant:

============== ============= ======================= =======================
Draw           Release 1.1   Caught by the new case  Expected with the case
============== ============= ======================= =======================
top, main      25 of 30      28, 29                  27 of 30 (bar 26)
top, control   16 of 20      93, 99, 100             19 of 20 (bar 14)
tile, main     27 of 30      30                      28 of 30 (bar 26)
tile, control  15 of 20      91, 92, 99              18 of 20 (bar 14)
============== ============= ======================= =======================

The good design passes the case in 1.3 s (tile build) and 2.4 s (top
build) on a quiet machine. In a sign-off bench run of commit 20f10f2 with
two other jobs on the machine, the whole list took 48 s, 5.1 s of it in the
new run and 18.8 s in the short directed run (10.9 s when quiet), against
the budget of 40 s.

The release build of commit 2b7cf82 (``make signoff THREADS=8`` on a clean
checkout) reached the end of the tile's sign-off run before this record
was written. The tile gave SIGNOFF PASS with the new case in its list, and
its mutant check caught 28 of 30 and 18 of 20, as expected above. Its bench
list took 53.6 s, at a load of 9.7 mean and 13.9 highest on 15 cores, with
the top's mutant check of commit 20f10f2 running beside it::

    PASS  mutants      2 of 2 items passed, 1343 s
            note: survivor 23 (all): rtl/tile/qdec_edge.sv:172: '!flip' stuck at 1 in 'flip <= !flip;' ...
            note: survivor 26 (all): rtl/tile/qdec_edge.sv:125: g_edge[46].u_edge.v_speed[1] stuck at 0 ...
            note: survivor 105 (control): rtl/tile/qdec_vertex.sv:106: g_vertex[18].u_vertex.releasing stuck at 1 ...
    SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's mutant check then ran alone on commit 20f10f2 (``signoff run
signoff/qdec_top.toml -j 6 --only mutants``, beside the release build's
tile run) and passed, with 27 of 30 and 19 of 20 caught::

    PASS  mutants      2 of 2 items passed, 1179 s
            note: survivor 1 (all): rtl/common/qdec_clock_gate.sv:10: ... u_tile7.g_vertex[2].u_vertex.u_record0_gate.u_icg
            note: survivor 3 (all): rtl/top/qdec_blossom_table.sv:59: bit 4 of the value after 'found = 8'(index);' stuck at 0 ...
            note: survivor 6 (all): rtl/tile/qdec_vertex.sv:83: u_tile7.g_vertex[15].u_vertex.owner[6] stuck at 1 ...
            note: survivor 107 (control): rtl/top/qdec_controller.sv:468: u_ctrl.u_table.rst_n stuck at 1 ...

The top's run of the release build did not reach its end before this
record was written, so neither the top nor release 1.1.1 is signed off
here.

Grid headroom and peak power
----------------------------

The top's power and IR checks ran twice on release 1.1's build with each
tile at 1 mW and at 10 mW (``signoff run --only power,ir`` on a top
configuration that ``scripts/ir_config.py`` writes). The run at 10 mW
fails the top's share, which is what it measures. The sign-off run at
4.497 mW lies within 1.1 uV of the fitted lines at every node, against a
tolerance of 10 uV. The tile's power at the requirements' peak was
estimated on the routed tile at TT (``make tile-peak-power``). The same
analysis with the sign-off activity alone gives 4.497 mW, the sign-off
run's figure::

    PEAK measured activity on 163044 of 163679 pins
    Total                2.798386e-03 1.627991e-03 7.022089e-05 4.496598e-03 100.0%
    PEAK peak activity on 93473 of 93473 pins, iteration of 11 cycles
    Total                4.104278e-03 3.337856e-03 5.504734e-05 7.497182e-03 100.0%

================================= ============ ============
Figure                            VDD          VSS
================================= ============ ============
largest tile power, 3% at 1.25x   13.35 mW     14.81 mW
largest tile power, top's 2.1%    9.38 mW      13.55 mW
largest tile power, tile's 0.3%   6.94 mW      5.33 mW
top at 1.25 x 7.50 mW tiles       2.519%       2.533%
tile at 1.25 x 7.50 mW            0.405%       0.528%
================================= ============ ============

The tile's share is missed at the estimated peak and is listed in
``signoff/pending``. The tile's own drop is its sign-off run's scaled to
the estimate, which assumes the same spread of current over the tile.
``doc/ir_drop.rst`` was generated at commit f915060 from these runs.

The release build of commit 2b7cf82 was stopped during the top's sign-off
run and did not finish. Release 1.1.1 was then built from commit 0c5431b,
which adds only records, documents, a pending row and a generator's
default folder to 2b7cf82, and signed off at both levels (record V03).
