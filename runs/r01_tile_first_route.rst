R01: first routed tile
======================

The placed tile of P01 (RTL of commit 226f4dd) was taken through the clock
tree, routing, fill, the views and the GDS, to try the back-end stages
before the timing fix of the RTL landed. Sign-off was run on slack,
electrical and clocks only.

Clock tree
----------

Both trees were built with a skew bound of 25 ps and clock wires estimated
on M5. The tree builder reported::

    Clock net "core_clk" has 5821 sinks.  Created 385 clock buffers.
    Latency 189.9 - 206.2 ps, skew 16.3 ps, largest slew at a register 32.5 ps
    Clock net "ring_clk" has 682 sinks.  Created 39 clock buffers.
    Latency 172.7 - 175.1 ps, skew 2.5 ps, largest slew at a register 30.8 ps

Hold repair at both corners found 2,880 endpoints under a 10 ps margin.
About 1,900 were scan inputs, whose chains join neighbouring flip-flops
with almost no wire, and most of the rest were inputs from ports, whose
minimum delay of 0 leaves the whole hold time to the tile. The margin was
cut to 6 ps, the most that flat timing at the top is expected to take off
a block's hold.

============================ ============ ============
Hold margin                  10 ps        6 ps
============================ ============ ============
Hold buffers                 3,022        2,542
Utilization after the tree   68.1%        67.6%
Hold slack, fast corner      0.9 ps       0.9 ps
============================ ============ ============

Global route
------------

With the platform's flat adjustment of 0.25 the global route ended with
overflow in the tile's middle, where the pointer shadows of the east link
cross the edge checks::

    M4    228210    143904    63.06%    2 / 0 / 66
    M6    137434     90347    65.74%    1 / 0 / 10
    96 gcell edges exceed the adjusted capacity by 100 tracks

M2, M3 and M5 stayed at 41 to 47%. Twelve settings were tried at global
route alone. The adjustments kept in the flow cut M2 by 0.30, M3 by 0.15
and M4 to M6 by 0.10. They left one gcell edge one track over its adjusted
capacity and none over its real tracks, and detailed routing went from
4,762 to 0 violations in six iterations.

Sign-off
--------

``--only slack,electrical,clocks`` gave::

    FAIL  electrical   fail port_buffers: 302 ports meet logic with no buffer or pad between
    FAIL  slack        fail setup/func/SS: -0.007727 ns, tile_id[0] to u_tile_node.read_data_e1[1]
    PASS  clocks       16 of 16 items passed

The setup miss is the RTL path that commit 8a1a787 registers. The port
buffers were missing because no stage put them in, so the clock tree stage
now buffers every signal port first (R02).

========================== ============ ============ ============
Stage                      Setup WNS    Setup TNS    Hold (fast)
========================== ============ ============ ============
Placement (P01)            -88 ps       -8,584 ps    --
Clock tree and repair      -17.5 ps     -1,053 ps    0.9 ps
Global route and repair    -22.0 ps     -1,539 ps    3.2 ps
Routed and repaired        -13.9 ps     -178 ps      7.7 ps
Sign-off                   -7.7 ps      -28 ps       7.0 ps
========================== ============ ============ ============

The routed tile held 38,154 cells in 5,861 um2 (69%). Not run here: the
other sign-off checks, which R02 covers.
