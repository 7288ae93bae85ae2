R02 and R03: routed tile and its sign-off
=========================================

The tile RTL of commit 8a1a787, whose tile_id register and two-cycle
minimum closed the paths that R01 missed, was built with ``make route
views gds`` from synthesis to GDS and signed off with a whole run of
``signoff run signoff/qdec_tile.toml``. The link and ``rd_*`` outputs now
carry 20 fF, the wire of a wrap link of about 100 um, and the clock tree
stage buffers every signal port first.

R02
---

The layout met timing at every stage and routed without a violation.
Every layout, timing and deck check passed. The run failed on::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  crossings    fail qualified/*u_ring_stage.q*: g_edge[0].u_edge.weight_half[0] takes g_ring[*].u_ring_stage.q
                       with no select, enable or clock gate that follows from a listed synchroniser out of ring_clk
    FAIL  gatesim      ... BENCH FAIL correction word with no stream in progress ..., after: phase: power-on reset

The bench, coverage and mutants failed as well, because the bench was being
edited while the run read it (the mutants' build stopped on an undefined
``SHORT_WORKLOAD_CYCLES``).

Two findings changed the flow. The tree builder had left two clock gates
without a buffer, ``g_weight_gate[5]`` (28 registers) and
``u_ring_monitor_gate`` (8 registers), so the clock tree stage now gives
each such net a buffer. Sign-off read hold at the fast corner as 4.4 ps,
4 ps under the router's own figure, so the hold margin of the routed
repair went from 6 to 10 ps. ``test_mode`` is listed as an unread input,
since the tile has no reset synchronizer for it to bypass.

R03
---

The layout was rebuilt from the clock tree with both changes and signed
off again::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      fail all: 46.667 % (at least 85), 14 of 30 caught
    FAIL  gatesim      0 of 22 items passed
    SIGNOFF FAIL qdec_tile (not signed off): 24 passed; failed: mutants, gatesim, crossings

The gate-level runs fail on the synthesized netlist exactly as on the
final one, from the seed-1 and all-ones start states only. The tile's RTL
in the same bench, started from seed 1, trips the assertion
``a_one_arrival`` in ``u_tile1.u_link`` at 1,000 ns, before reset has
reached the tile. The fault is therefore in reset from an unknown state
and not in the layout. The crossing fault is the RTL's weight clock
enable, ``(apply_weights && frozen) || !core_reset_n``, whose reset term
opens the gates without the frozen synchronizer. Both stand in
``signoff/pending`` with the mutant score.

Figures
-------

Flow figures are from the router's extraction, sign-off figures from its
own. Hold is at the fast corner, the rest at the slow one.

================================ ============ ============
Figure                           R02          R03
================================ ============ ============
Setup WNS, clock tree            20.0 ps      19.7 ps
Setup WNS, global route          23.1 ps      21.3 ps
Setup WNS, routed                28.5 ps      22.2 ps
Hold, routed                     8.5 ps       11.2 ps
Setup, sign-off (func)           34.9 ps      25.5 ps
Hold, sign-off                   4.4 ps       10.5 ps
Clock skew, sign-off             17.9 ps      37.1 ps
Port skew, sign-off              9.2 ps       22.5 ps
Global route overflow            0            0
Router violations                0            0
DRC markers beyond stock         0            0
Cells, taps and fill aside       38,521       39,039
Cell area                        5,935 um2    5,972 um2
IR drop (limit 0.3%)             0.278%       0.280%
Power, workload                  7.19 mW      6.96 mW
================================ ============ ============

The mean latency of ``core_clk`` at the 2,981 port registers is 194.5 ps
at the slow corner and 113.3 ps at the fast one (184 to 202 ps and 105 to
119 ps), and sign-off gives 191.5 ps and 111.4 ps over all registers. The
top balances its trunk against these. The trees hold 416 buffers for
5,883 sinks of ``core_clk`` and 36 for 682 of ``ring_clk``. Global
routing ended with M4 at 51% and M6 at 46% of their capacity. SLVT cells
are 1.1% of the total.

Not checked: the metal density rule of M5, which neither the router nor
the kit's DRC deck holds, and flat timing with the top.
