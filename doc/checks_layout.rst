Layout checks outside sign-off
==============================

Two checks of the project's own cover what the sign-off command does not
measure on the layouts: flat timing across the hierarchy, and the targets
of the specification and of the release for threshold voltage, floorplan,
channels, clock skew, timing margins, cell count, spare cells and the
static drop of both levels together. Both read the final layouts of the
tile and the top as they stand in the build folder and never rebuild
them, so you must first build both levels through their final stage, for
example with ``make views top-gds``. The drop is read from the final
sign-off runs. Results go to ``build/checks``.

================================= ============================================
Command                           What it does
================================= ============================================
``make flat-timing``              times the top flat, in each mode and corner
``make check-targets``            checks the layout targets, using flat timing
                                  for slack margins, skew and insertion delay
``make -k checks-layout``         both of the above, the second even when the
                                  first fails
``make checks-layout-selftest``   runs each check on a bad input, where it
                                  must fail
``make check-floorplan-selftest`` runs the floorplan check's spare cell rules
                                  on bad copies of the placed tile, in CI
``make ir-maps``                  draws the IR drop maps and writes the table
                                  of worst drops in ``doc/ir_drop.rst``
================================= ============================================

Each check exits non-zero on any miss and on any input that is missing or
cannot be read. Run them with ``THREADS`` set to the cores you can spare,
because each timing session uses that many.

Flat timing
-----------

The top's routed netlist is linked with the tile's routed netlist in place
of the tile's timing view, so every path across a tile boundary is timed
through the real cells on both sides. The top's parasitics are read first,
then the tile's parasitics once for each of the eight instances
(``u_tile0`` to ``u_tile7``). Clocks are propagated through both levels.

One session is run for each of the four combinations of mode (``func``,
``shift``) and corner. A session loads one corner only, because several
corners in one session mix the latencies of generated clocks.

======== ======================================================================
Corner   Libraries
======== ======================================================================
slow     ASAP7 SS cells (LVT and SLVT), the SRAMs' typical views, monitor slow
fast     ASAP7 FF cells (LVT and SLVT), the SRAMs' typical views, monitor fast
======== ======================================================================

The constraints are the top's own for the mode. On top of them the session
sets the 5% on-chip variation on cell and net delays and the clock
uncertainty of the sign-off limits (30 ps setup, 8 ps hold), and the
limits of both levels must agree on it. The tile's bounds on the copy of
the ring stages into the working weights are restated for the tile
instances, because the top's constraints do not reach inside a tile.

Note that the top's port budgets count from the mean clock arrival at the
registers. In a flat session that mean also takes in the tiles'
registers, whose clocks arrive earlier than those of the spine, so the
port paths are timed against an earlier reference than at the top alone.

Fill, decap and tap cells have no timing view. They are removed from a
copy of each netlist before it is read, and any other cell without a
library cell stops the session.

A session fails the check when any of the following holds:

* setup or hold slack is negative
* a cell is left unlinked, or a parasitics file is missing or unreadable
* fewer than 99% of the drivers carry parasitics (the share is printed),
  or one level has more drivers without them than 1% of its cells
* the timer lists an unconstrained endpoint
* the session stops before it writes its figures

The summary in ``build/checks/flat/summary.txt`` gives, for each mode and
corner, the setup and hold WNS and TNS, the annotated share, the worst
slack along the spine (between the top's own registers) and across a tile
boundary, and the worst path across a boundary. Each session's folder holds its figures (``summary.txt``), the
worst paths through each tile port group and along the spine
(``paths.rpt``), clock skew and latency (``skew.rpt``), and the drivers
without parasitics.

Layout targets
--------------

``make check-targets`` reads the final DEF of both levels, the tile's
synthesized netlist and abstract, the spare plan in each level's flow
settings, and the figures of all four flat timing sessions. Fill, decap and
tap cells are left out of every cell count. The spare cells and their tie
cells (see `Spare cells`_) are counted apart, so that every target set
before them holds the same cells as before. The report gives each count
and the tile's utilization both with and without them, and the limit
applies to the figure without them.

===================================== =========================================
Target                                Measure and limit
===================================== =========================================
SLVT share                            SLVT cells over all cells, at most 35%,
                                      for the tile, the top's own cells and
                                      both levels together
Tile utilization                      synthesized cell area over the core
                                      beside the 12 um keep-out, 54% within
                                      one point
Tile aspect ratio                     core width over height from the rows,
                                      1.2 within 0.02
Channels                              between neighbouring tiles of a row,
                                      and between each tile row and the
                                      spine's rows, at most 10 um
Spine to tile port registers          the widest gap in clock arrival between
                                      a tile's ``bc_*`` and ``rd_*``
                                      registers and the spine registers that
                                      they talk to, at most 15 ps for each
                                      tile at the slow corner in both modes
                                      (release 1.3's own target, inside the
                                      specification's 20 ps)
Flat hold margin                      hold WNS at least +3 ps in every mode
                                      at both corners
Flat setup margin                     setup WNS at least +20 ps at the slow
                                      corner in both modes
Placed and repair cells               tile at most 37,500 placed and 1,200
                                      repair cells, top at most 23,000 placed
                                      cells, spares and tie cells aside
Spare cells                           each level's spares by type equal its
                                      plan, and every rule of `Spare cells`_
                                      holds on its final DEF
Combined static drop                  the top's drop at a tile plus the tile's
                                      own worst drop, worst over the eight
                                      tiles, times 1.25, at most 3% of 0.7 V
                                      (21 mV) on each rail
Tile power at the top                 the power that the top's IR run gives
                                      each tile, at least 99% of the tile's
                                      own run
===================================== =========================================

The tolerances on utilization and aspect ratio are those of the floorplan
check. The two flat margins are those that release 1.3 keeps for
metal-only changes through the spares (Top floorplan, Group pitch). Clock
arrival is taken midway between the early and late arrival, so on-chip
variation does not count as skew. The static drop is read from the
voltage files of the final sign-off runs of both levels
(``build/signoff/qdec_tile`` and ``build/signoff/qdec_top``, which you can
change with ``CHECK_TILE_SIGNOFF`` and ``CHECK_TOP_SIGNOFF``), as
described under `IR drop maps`_ below.

The check also reports these figures, for which the documents set no
limit:

* the insertion delay inside each tile, from its clock pin to its
  registers, and at the spine registers from the ``core_clk`` port
* the register skew inside each tile and among the spine registers
* the total placed cells of eight tiles and the top, against the planned
  214,000, with and without the spares

Spare cells
-----------

Each level holds groups of spare cells for later metal-only changes. The
flow settings of the level give one group's cells (``spare_cells``), the
number of groups (``spare_columns`` times ``spare_rows``), the tie cell
and its fanout. A spare is named ``spare_gNN_CELL_K`` after its group and
cell (``spare_g07_INVx2_1``), and a tie cell ``spare_gNN_tie_K`` drives the
net ``spare_gNN_tie_net_K``. Two checks hold the spares to these rules: the
floorplan check (``scripts/check_floorplan.py``) on the placed tile in CI,
and the target check on the final DEF of both levels.

* The spares by type equal the plan's table times the group count, and
  every group holds exactly the table.
* Every spare and tie cell is fixed, and none lies in the monitor's
  keep-out (tile) or in a tile or SRAM (top).
* No spare output is connected, and every spare input, the flop's
  ``CLK``, ``D``, ``SI`` and ``SE`` included, is on a tie net of its own
  group. No spare can therefore sit on a scan chain.
* Each group has enough tie cells for its inputs, and a tie net holds its
  own tie cell and at most its fanout of its group's spare inputs.
* No spare or tie pin is on a net reached from ``core_clk`` or
  ``ring_clk`` through buffers, inverters and clock gates, or on a net of
  ``USE CLOCK``.

The floorplan check also leaves the spare flops out of the count of scan
flops that the chains must hold, and requires that none is on a chain. Its
placed utilization (at most 70%) counts the spares, which take their sites
like any cell, and it prints the figure without them as well. The scan
shift simulation leaves the spare flops that are on no chain out of its
coverage, and accepts a spare flop whose scan enable is tied low or comes
from ``scan_en``.

Self-test
---------

``make checks-layout-selftest`` runs each check on a copy of its input
that must fail, and passes only if the check fails there for the expected
reason.

================================ ==============================================
Bad input                        Expected failure
================================ ==============================================
functional constraints with a    flat timing fails on setup slack
200 ps core clock
shift mode at the fast corner    the session stops, and flat timing fails
with the tile's parasitics       because it has no figures
missing
top DEF with ``u_tile1`` moved   the channel from ``u_tile0`` to ``u_tile1``
5 um east                        is 13 um
tile DEF with every cell         the tile's SLVT share is 100%
swapped to SLVT
top VDD voltage file with the    the combined drop on VDD is over 21 mV
node of ``u_tile0`` pulled
30 mV low
top run without its VSS voltage  the IR maps stop before they write any
file                             picture
tile DEF with one spare dropped  the tile's spares by type miss an
                                 ``INVx2`` and group ``spare_g07`` is short
top DEF with a spare moved into  a top spare lies in ``u_tile1``
``u_tile1``
top DEF with a spare flop's      the spare's ``CLK`` is on a net from
``CLK`` on ``core_clk``          ``core_clk``
top DEF with a spare output on   a spare output is connected
the net of ``scan_in[40]``
flat figures with +2.5 ps of     the hold and setup margins and the port
hold at FF, +15 ps of setup at   skew of ``u_tile3`` fail, and no other
SS and 15.5 ps of port skew at   tile's skew
``u_tile3``
the functional flat sessions     two of the four sessions are missing
alone
================================ ==============================================

``make check-floorplan-selftest`` does the same for the floorplan check on
copies of ``build/tile/place.def``, and CI runs it after the check itself.

================================ ==============================================
Bad input                        Expected failure
================================ ==============================================
a spare moved into the monitor's the spare is in the keep-out, and the
keep-out                         keep-out count includes it
one spare dropped                a spare type and group ``spare_g07`` are
                                 short
a spare output on the net of     a spare output is connected
``scan_in[0]``
a spare input on the net of      a spare input is off its group's tie nets
``scan_in[0]``
a spare flop's ``CLK`` on        the spare's ``CLK`` is on a net from
``core_clk``                     ``core_clk`` and off its tie net
a spare placed but not fixed     one spare is not fixed
================================ ==============================================

The scan shift self-test (``make checks-selftest``) also runs the scan
shift on a copy of the tile netlist in which a spare flop's scan enable
comes from ``core_rst_n``, and must fail there.

IR drop maps
------------

``make ir-maps`` reads the IR results of both sign-off runs and writes one
map for each level and rail (``doc/images/ir_tile_vdd.png`` and so on) and
the table in ``doc/ir_drop.rst``. Both are generated files, so you must
commit them with the runs' results and never edit them by hand. The runs
default to ``build/signoff/qdec_tile`` and ``build/signoff/qdec_top``, and
you can give others with ``IR_TILE_RUN`` and ``IR_TOP_RUN``. The target
needs matplotlib for ``/usr/bin/python3``.

Sign-off judges each level's static drop at the workload's own power
against its share, 0.3% for the tile and 2.1% for the top. The maps and the
table give every drop at 1.25 times that power, which is the drop of the
run multiplied by 1.25, because static drop scales linearly with current.
The top's map marks the bump feed points of ``signoff/qdec_top.toml``, and
the tile's map the M6 supply pin shapes of its abstract, which are its feed
points.

The drops of the two levels add. For each tile the top's drop is read at
the node of the tile instance's supply terminal in the top's voltage file.
Where that file holds no such node, the worst top node inside the tile's
footprint is used instead, and where there is none of those either, the
top's worst node anywhere, which gives a bound. The table says which of
these it used. The tile placements come from the top's final DEF.

A missing or unreadable input (voltage file, report, instance power table,
LEF, DEF or configuration) stops both the maps and the target check with a
``FAIL`` line. Note that a top run made against a partial tile run (one
with ``--only``) has been seen to count every tile at 0 mW. Its drop at the
tiles is then too low, the table marks the top and combined results as
open, and the target check fails on the tile power.
