Tile port budgets
=================

Every tile port is registered at the tile boundary except the time-like
links, so most budgets only have to cover a register, a buffer and the wire
to the pin. The budgets below split each cycle between the tile and what
lies outside it. They count from the mean clock arrival at the tile's
registers, and the constraints in ``constraints/qdec_tile.*.sdc`` apply them
in both modes.

Budgets in mode func
--------------------

===================================== ========= ========= ======== ========
Ports                                 Clock     Direction Tile     Outside
===================================== ========= ========= ======== ========
``east_*_in``, ``west_*_in``          core_clk  in        0.50 ns  0.50 ns
``east_*_out``, ``west_*_out``        core_clk  out       0.35 ns  0.65 ns
``bc_*``, ``core_rst_n``, ``tile_id`` core_clk  in        0.40 ns  0.60 ns
``rd_*``                              core_clk  out       0.30 ns  0.70 ns
``ring_in``, ``ring_shift``,          ring_clk  in        9 ns     11 ns
``ring_capture``, ``ring_frozen``,
``ring_rst_n``
``ring_out``                          ring_clk  out       9 ns     11 ns
``scan_in[3:0]``, ``scan_out[3:0]``   core_clk  both      0.6 ns   0.4 ns
``scan_in[4]``, ``scan_out[4]``       ring_clk  both      12 ns    8 ns
===================================== ========= ========= ======== ========

The outside share of an input is its arrival after the clock edge, and that
of an output is its output delay. The tile's share is the rest of the
period.

Time-like links
---------------

A link runs from a register in one tile through the edge check in the
neighbouring tile. The cycle is split as 0.35 ns in the sending tile, 0.15 ns
of wire across the 8 um channel and 0.50 ns in the receiving tile. A link
input therefore arrives 0.50 ns after the clock, and a link output must leave
within 0.35 ns, which is an output delay of 0.65 ns. Because both tiles are
copies of one layout, the two halves meet exactly when every tile meets its
own share.

The split has moved twice toward the receiving tile, each time because the
link inputs bound the tile's setup at the slow corner while its link outputs
had time to spare. From release 1.3 the tile's setup at SS must also keep
+20 ps in both modes, the delay of the longest spare connection as built
(Top floorplan, Group pitch).

=================== ======= ======= ========= ==================================
Split               Sending Wire    Receiving Tile's worst setup at SS, func
=================== ======= ======= ========= ==================================
releases 1.0 to 1.2 0.40 ns 0.15 ns 0.45 ns   +3.4 ps at ``east_grown_in[64]``
                                              in releases 1.1 to 1.2, link
                                              outputs over 70 ps
first of 1.3        0.37 ns 0.15 ns 0.48 ns   +19.2 ps at ``east_grown_in[40]``,
                                              link outputs over 190 ps
release 1.3         0.35 ns 0.15 ns 0.50 ns   +24.6 ps at ``east_grown_in[73]``
                                              before the release build, +36.4
                                              ps at ``east_grown_in[16]`` in it
=================== ======= ======= ========= ==================================

The first split of release 1.3 was timed on the tile as synthesized and
laid out again, with its port registers on a clock subtree of their own
(Top floorplan, Clock trees). Its link inputs fell 0.8 ps short of the
20 ps, so 20 ps more of the cycle went to the receiving side. The last row
comes from a sign-off run of the tile with the present split, made before
the release build, whose worst path runs from ``east_grown_in[73]`` to
``g_edge[52].u_edge.limit[0]``. The same run met hold at FF by +9.5 ps.
The release build synthesizes the tile with area first and repairs its
setup to 25 ps (record R11). Its worst path at SS in mode ``func`` runs
from ``east_grown_in[16]`` to ``g_edge[45].u_edge.limit[0]``, and in mode
``shift`` it is the link output ``west_grown_out[156]``. Sign-off of the
release build (runs R12 and R13, the same tile) gives, in ps:

====== ======== ======== ======== ======= ======= =======
Mode   Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
====== ======== ======== ======== ======= ======= =======
func   +36.4    +145.4   +178.8   +16.0   +13.3   +8.1
shift  +66.8    +145.4   +178.8   +16.0   +13.3   +8.1
====== ======== ======== ======== ======= ======= =======

Flat timing across both levels confirms the split, because it times every
link from the sending tile's register through the channel to the receiving
tile's register with no budget between them. In the release build the
worst path across a tile boundary at SS in mode ``func`` is a reduction
path, from ``u_tile3/u_tile_node.rd_step[1]`` to
``u_reduce.half_step_q[20]``, with +122.4 ps, so every link has at least
that much. In the first release build of 1.3 (commit 4a24a8d) it was the
wrap link from ``u_tile0/g_vertex[2].u_vertex.grown_saturated[0]`` to
``u_tile7/g_edge[45].u_edge.limit[0]``, with +149.0 ps. In mode ``shift``
the worst path across a boundary has +478.2 ps (record V06).

Broadcast and reduction
-----------------------

The ``bc_*`` inputs come from the spine repeater register of the tile's
half (cycle 1 of the iteration) and are registered at the tile's input
(cycle 2). At the slow corner the repeater's clock-to-output is about
60 ps, the buffered wire to the farthest tile of a half is about 200 um or
120 ps, and the spine and tile registers differ by up to 20 ps. The path
outside the tile thus needs about 0.20 ns. It gets 0.60 ns, three times
that, because the spine sets the top's timing. The tile keeps 0.40 ns for an
input buffer, the wire to its input register and the 30 ps of setup
uncertainty. The two resets and ``tile_id`` come from the same spine
pipeline and take the same budget.

The ``rd_*`` outputs leave a tile register (cycle 6) for the half-spine
register (cycle 7), and the four-to-one reduction sits in front of that
register. Outside the tile the path holds 0.15 ns of wire, two levels of
12-bit compare with the record select (about 0.35 ns) and the setup margin,
so it gets 0.70 ns. The tile keeps 0.30 ns for clock-to-output and the
output buffer.

Weight ring
-----------

The ring ports of the top have 10 ns of the 20 ns ring cycle. A ring input
of the tile comes either from the top's port or from the neighbouring tile's
``ring_out``, and the top's wiring adds up to 1 ns. Ring inputs therefore
arrive at 11 ns (55% of the period) and ring outputs have an output delay of
11 ns, which leaves the tile 9 ns either way. In mode shift the same shares
give 5.5 ns of the 10 ns cycle.

``ring_frozen`` is also read by the core domain through the three-stage
synchronizer ``u_frozen_sync``. That crossing is bounded by the ring input
budget plus one core period, so the tile adds at most one core period after
the flag arrives. The working weights copy the ring stages only while that
synchronizer reads 1, when the ring cannot shift, and one core period bounds
those paths. Hold is not checked on either crossing.

Scan
----

The chains run straight to top ports. Each scan port has 40% of its chain's
clock period outside the tile and the rest inside, in both modes: 4 ns of
the 10 ns shift cycle, and in mode func 0.4 ns for chains 0 to 3 and 8 ns
for chain 4. Each chain starts and ends at the spine-facing edge, so the
tile's share is a short wire in each case. ``scan_en`` and ``test_mode`` are
held by case analysis, at 0 in mode func and at 1 in mode shift.

Mode shift
----------

Both clocks run at 10 ns. Core inputs keep their arrival times, and core
outputs keep the tile's share, so their output delays grow with the period
(9.65 ns on the links and 9.7 ns on ``rd_*``). The tester holds the
functional inputs still during shift, so these budgets only keep every path
bounded.

Hold, drivers and loads
-----------------------

Every minimum input and output delay is 0, so each side of a boundary holds
its own hold margin. Every input, the clocks included, is driven by
``BUFx4_ASAP7_75t_L``. Link outputs drive 3 fF, the wire across a channel
and an input buffer. The ``rd_*``, ring and scan outputs drive 6 fF, since
their wires reach into the spine.
