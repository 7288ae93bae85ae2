R07: area and power recovery of the tile
========================================

Release 1.0's tile placed 40,145 cells, of which 3,677 were hold buffers
(2,433 on scan links) and 2,068 repair cells, and drew 7.12 mW over the
peak window at TT (run R06). The targets of release 1.1 are at most
37,500 placed cells, 600 hold buffers on scan links, 1,200 repair cells
and 6.4 mW. This record gives the series of tile layouts that led to the
release 1.1 flow, each built with ``make gds views`` at eight threads and
counted by ``scripts/cell_census.py``. The top was laid out on each tile
with ``make top-gds`` where the table gives its figures.

Scan links
----------

The hold paths of the scan links were read at FF in mode shift on the
tile of release 1.0 before hold repair. Within one clock leaf every link
met hold unbuffered (3,097 of 6,349 links). Across leaves the link fails
because the derates and the 8 ps uncertainty act on the clock path below
the last buffer that the two flip-flops share, and that eats the
flip-flop's 31 ps clock to QN::

    launch 103.92 ^ g_edge[58]...weight_half[6]/CLK
    30.92  134.84 v .../QN      0.05  134.89 v east_push_out$_SDFF_PP0_/SI
    capture 118.33 ^ east_push_out/CLK
    8.00 uncertainty   -3.46 clock reconvergence pessimism   6.34 library hold   slack 5.68

Neither the scan input's hold time nor wire sets them. Links whose
capture branch parts 3 or 4 levels below the common buffer needed a
buffer in 1,684 of 1,891 cases. Ordering by clock arrival alone still
needed 481 buffers, since a balanced tree puts arrivals within 5 ps. The
chains are now ordered once the tree is built, along the tree, so that
consecutive flip-flops share a leaf wherever they can
(``flow/common/scan_order.tcl``, called by the clock tree stage of both
levels before hold repair). The first version moved functional cells that
repair had hung on a scan output, which the equivalence check of the
routed tile caught (964 registers differed). The relinking now moves a pin
only where the path reads nothing else.

Repair and hold
---------------

Most repair cells of release 1.0 were built by the placer's own repair
passes inside timing-driven global placement, at overflows of 0.3 and
0.18, before the ports had their buffers (``GPL-0107 ... repair_design
delta area: 179.232 um^2``). They added 2,291 buffers, 1,931 of which
stayed, 837 on the vertex node and grown value nets. Global placement now
keeps them out, and repair after placement and after the tree builds what
the spread placement needs.

The clock gates added for power (release 1.1's RTL) brought new setup
repair after the tree: 1,408 endpoints failed by up to 195 ps, at the
enables of the gates, which the tree clocks about 80 ps before their
registers and sizes up from ICGx1 to gates with 76 ps of setup time, and on
the vertex state into the edge checks. That repair inserted 876 buffers,
removed 511 and rebuilt 570 cones of logic.

The router's hold repair also padded ends that met the margin narrowly.
On the gated tile it added 686 buffers on the global routes and 511 on
the extracted layout, many on the pointer inputs into the phase shadows,
which the extracted layout then met by 26 ps or more. Hold repair now pads
only the ends that miss the margin (6 ps after the tree, 10 ps on routes).

Series
------

Cells are placed cells, taps and fill aside. Hold is all hold buffers,
with those on scan links in parentheses.

==================================== ======= ======= ============== ====== ==========
Layout                               Commit  Placed  Hold           Repair Top placed
==================================== ======= ======= ============== ====== ==========
Release 1.0 (R06)                    902c222 40,145  3,677 (2,433)  2,068  24,655
Placer repair passes off             2c39049 38,988  3,295 (2,315)  1,162  23,030
Scan chains ordered along the tree   5a0a747 37,325  1,413 (240)    1,388  22,661
Vertex and edge registers gated      034c012 38,235  1,830 (209)    1,345  22,968
Hold padded only below the margin    edd2dc7 37,464  1,059 (102)    1,345  21,833
==================================== ======= ======= ============== ====== ==========

The top column includes the planned wrap-link repeaters of run T05 from
commit 2c39049 on. Sign-off's timing, clocks, electrical, power, IR,
placement and routing checks passed on the tile of edd2dc7
(``signoff run --only``): setup at SS +3.4 ps in mode func, on the link
input ``east_grown_in[64]`` into edge 71's check (550 ps input budget),
hold at FF +9.2 ps, power 4.50 mW (clock 1.75, registers 1.89, logic
0.85 mW) and IR drop 0.253%. Flat timing across both levels passed with
setup +36.7 ps at SS, hold +7.8 ps at FF and port register skew 12.4 to
19.0 ps.

Tried and left out
------------------

Each of these was built and measured on the series above and is not in
the flow.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 42

   * - Trial
     - Placed
     - Hold
     - Repair
     - Result
   * - Delay stages on the pointer inputs' stems ahead of hold repair
     - 38,313
     - 1,742
     - 1,511
     - 166 stages moved hold buffers and saved none
   * - Hold margin 0 on the global routes
     - 38,137
     - 1,566
     - 1,511
     - the repair on the extracted layout padded 511 instead
   * - Setup sizing at placement on ideal clocks
     - 37,611
     - 1,332
     - 1,279
     - tree repair from 1,408 to 224 endpoints, but 273 more hold buffers
   * - Clock gates kept at their synthesized size
     - 38,086
     - 1,578
     - 1,322
     - 167 more clock buffers and 246 more hold buffers
   * - Link and spine inputs taken to change no earlier than 15 ps, link
       outputs held 30 ps
     - 36,891
     - 457
     - 1,371
     - the top's hold buffers rose from 1,359 to 2,546 and its cells to
       23,392, flat hold -3.0 ps at SS, port register skew 26.2 ps

Of release 1.0's 1,159 hold buffers on data inputs, 1,069 sat behind
ports with the minimum input delay of 0: 891 on the pointer inputs into
the phase shadows, which are clocked some 20 ps after the tile's mean
behind their gates, and 162 on the broadcast inputs. The trial with
minimum delays on the link and spine inputs removed most of them, but the
tile's timing views then ask the top for the same hold at every tile
input, so the buffers moved to the top. The budgets of release 1.0 stay.

Open
----

The repair target is missed: 1,345 against 1,200, after the three
attempts above that address it (placer repair passes off, setup sizing at
placement, clock gates kept at their size), and it is listed in
``signoff/pending``. The count moves by about 100 cells with the
placement seed and with small flow changes, mostly through the logic that
the tree stage rebuilds. The placed count meets its target by 36 cells.
The tile's worst setup at SS, +3.4 ps, is thinner than release 1.0's
+28.1 ps. The whole sign-off of this tile is run R08.
