R04: tile rebuilds to a clean layout
=====================================

The tile was rebuilt from synthesis to GDS four times after the qualified
weight copy (commit 01bf172) and signed off in part after each, until the
layout checks passed. Each rebuild takes under four minutes on 8 to 12
threads, so every fix below was judged on a whole layout.

Crossings
---------

With the weight clock gates enabled by ``apply_weights && frozen`` alone,
the crossings check still failed::

    fail qualified/*u_ring_stage.q*: g_edge[0].u_edge.weight_half[0] takes
      g_ring[*].u_ring_stage.q with no select, enable or clock gate that follows
      from a listed synchroniser out of ring_clk

The constraints bounded ``ring_frozen`` with a maximum delay from the
port, so the port counted as an asynchronous input and the frozen
synchronizer as one out of no clock. The bound now names the
synchronizer's first stage alone, the port keeps its ring-clock input
delay, and the check passes with the same bound.

Outline and the top's pin access
--------------------------------

The new netlist grew the core by one row and nine sites. At the top the M4
link pins of the four turned tiles then lay half an M4 pitch off the
tracks, and detailed routing stopped::

    [ERROR DRT-0073] No access point for u_tile7/east_ptr_in[88] (qdec_tile).
      2544 pins have none

The core is now fixed at 317 rows of 1,899 sites (102.55 by 85.59 um,
die 104.71 by 87.75 um), the outline that 54% gave before. The netlist
fills 54.4% of it beside the keep-out.

Port buffers
------------

The electrical check failed on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: east_token_in[6]

Its buffer came from placement repair, so the clock tree stage's
``buffer_ports`` passed it by, and setup repair later hung three cells on
the port's net. Keeping the new port buffers did not help. The nets of all
signal ports are now held after ``buffer_ports``; in the rebuilt netlist
every port drives exactly one cell. A first try also held the supply
ports, and global connection then skipped the fill cells (65,650 supply
pins on no net); the supplies are left out.

IR drop
-------

::

    fail drop/VDD: 0.402 % (at most 0.3), 2.81 mV at clkbuf_leaf_6_core_clk (44.01, 10.53)
    fail drop/VSS: 0.39571 % (at most 0.3), 2.77 mV at clkbuf_leaf_6_core_clk (44.01, 10.26)

The worst cells were clock buffers, fed through M2 rails that ran 5.4 um
between the stacked vias of the M5 straps. M5 straps at 2.7 um brought
the drop to 0.153% on VDD and 0.297% on VSS (run of 9a7273e). VSS stays
within 1% of its share.

Figures
-------

Router figures are from its own extraction, hold at the fast corner.

================================ ============ ============ ============ ============
Figure                           01bf172      e0c577d      9a7273e      4bd2cef
================================ ============ ============ ============ ============
Core (um)                        103.03x85.86 102.55x85.59 102.55x85.59 102.55x85.59
Setup WNS, routed                24.2 ps      15.8 ps      15.1 ps      27.3 ps
Hold, routed                     10.8 ps      10.8 ps      10.9 ps      10.7 ps
Router violations                0            0            0            0
Cells, taps and fill aside       40,121       40,125       --           40,146
SLVT share                       1.6%         3.6%         --           1.2%
IR drop VDD / VSS (sign-off)     --           0.40/0.40%   0.15/0.30%   see R05
Sign-off setup / hold            --           --           16.6/9.4 ps  see R05
================================ ============ ============ ============ ============

01bf172 failed crossings and port_buffers, e0c577d port_buffers and IR
drop, and the run of 9a7273e checked only power, IR, DRC, routing and
slack. R05 is the whole sign-off of 4bd2cef.
