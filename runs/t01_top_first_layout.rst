T01: first top layout and its partial sign-off
===============================================

The top of commit 6a6a1bf was built from synthesis to GDS against the
views of the R03 tile, with ``make top-gds``, and checked with three
partial sign-off runs: power and IR drop, the logic and timing groups
without the decks, and the function group.

Layout
------

The top's own logic placed at 64% of the spine's rows and met timing at
every stage. About 40% of its cells after placement are buffers and
inverters, most of them on the broadcast and reduction wires that cross
the tile rows to the spine.

===================== ========= ========= ========= =========
Figure                Placed    Tree      Global    Routed
===================== ========= ========= ========= =========
Setup WNS, SS         +82.4 ps  +49.0 ps  +42.3 ps  +52.2 ps
Setup TNS             0         0         0         0
Hold WNS, FF          --        +6.1 ps   +7.0 ps   +7.0 ps
Own cells             21,635    23,855    --        24,904
SLVT share            --        27.9%     --        26.8%
===================== ========= ========= ========= =========

Routing left no violation and the antenna report was empty. The tile
clock pins were reached at 202 to 212 ps and the spine's registers at
389 to 421 ps at SS, so that the tiles' port registers, 174 to 211 ps
behind their pins, meet the spine.

IR drop
-------

The first power run failed::

    fail drop/VDD: 2.1066 % (at most 2.1), 14.7 mV at u_ctrl.u_table.u_sram.u_macro
    fail drop/VSS: 2.3307 % (at most 2.1), 16.3 mV at u_ingress.u_history.u_macro

Each SRAM draws its 4 mW through its M4 rails, and the spine's M5 straps
crossed those rails only every 5.4 um. M5 straps over the SRAMs at
1.08 um, joined to the M6 straps, brought the drop to 1.68% on VDD and
1.94% on VSS, against the top's share of 2.1%. The tiles' power is taken
from their Liberty views, so the figure is an estimate.

Logic and timing
----------------

::

    FAIL  structure    fail unread_input: 15 unread inputs not listed ...: syn_data[49], ...
    FAIL  slack        fail hold/shift/SS: -0.043675 ns (at least 0), ring_rst_n to
                       u_ring_reset_sync.stage_q[0]$_DFF_P_/D
    FAIL  gatesim      fail synth/test=directed,short: fails from seed2, seed3, ones:
                       Assertion failed in qdec_tb.dut.u_u_tile2.u_link.a_one_arrival
    FAIL  levels       fail qdec_tile: build/signoff/qdec_tile/report.json says FAIL
    PASS  slack        setup/func/SS: 0.059516 ns

The reserved beat bits ``syn_data[63:49]`` are now listed as unread
inputs. The functional constraints had dropped the hold check on both
reset inputs, so the layout never repaired the path that mode shift
times as an input; that check now stays in both modes. The gate-level
runs stop on assertions in the tile's RTL, which fire from a random start
before the power-on reset has reached the tile, and on bench checks of the
same window. Equivalence, crossings, routing, grid, macros, clocks and
electrical checks passed.

The function group failed the mutant bars at the top: 16 of 30 caught
and 11 of 20 in control logic, with bench and coverage passing.
