Design review
=============

The plan of QDEC was reviewed against the requirements before design work
started, and again later on a second set of cases. Each row gives a case
that breaks the plan as first written, how serious it is, what the
specification does about it, and the test or run that covers it. Rows R1
to R12 come from the first review and S1 to S6 from the second. Rows F1 to
F9 come from the review of the first full sign-off pass of both levels,
with the run that shows each fix. Rows G1 to G10 come from the review of
release 1.0 for area and power, and are closed or left open by release
1.1. Row G11 comes from that release's own sign-off, and rows G12 to G15
from the review of release 1.1, closed or left open by release 1.1.1.
Rows E1 to E6 come from the review of the release 1.2 job, which added the
defect count by an ECO on the routed top of release 1.1.1. The ECO and its
make targets are those of commit 604bd28, since release 1.3 folds the
count into the sources. Rows L1 to L6 come from the review of the plan of
release 1.3, which also adds spare cells to both levels and lays both out
anew. The bench runs are those of the testbench chapter.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile absorbs a vertex from a tight time-like edge, but the
       neighbouring tile keeps a stale copy of that vertex's node. A lone
       defect with a weight-2 time-like edge then never ends its slide,
       because its own tile compares it with a vertex it still takes as
       free.
     - high
     - Node and owner pointers cross the links every four cycles, and the
       controller waits for them to settle before the next check.
     - ``test=directed``, absorption chain over three tiles
   * - R2
     - A matched edge stays tight between two nodes and wins the conflict
       select in every iteration, so the step is 0 forever (two pairs on
       weight-4 edges in one round).
     - high
     - A tight edge is a conflict only when one end grows and the other
       does not shrink.
     - ``test=directed``, two pairs in one round
   * - R3
     - On a weight-2 line with defects at x0, x3 and x4 every step becomes
       0 once the tree forms, or a shrinking value wraps from 0 to 254.
     - high
     - Step limits per endpoint pair as in the edge check table, and every
       shrinking vertex offers its grown value.
     - ``test=directed``, line graph with a blossom
   * - R4
     - A blossom of three defects has no place to keep its children's
       cycle order and links, and a matched pair has nowhere to keep its
       match.
     - high
     - Each defect vertex holds two record words, and blossoms keep a
       64-bit table entry. Links between top-level nodes are found again
       by a find-link command.
     - ``test=directed``, blossom form and expand; ``test=workload``
   * - R5
     - An 8-bit grown value wraps: a defect far from the boundary with
       weight 100 must grow to 500.
     - high
     - Grown values are 12 bits, compared after saturation at 255, which
       is exact for every edge that leaves a node.
     - ``test=directed``, large weights and far boundaries
   * - R6
     - ``syn_ready``, ``corr_valid`` and ``ring_ready`` accept a transfer
       in the cycle in which a reset is asserted.
     - medium
     - The synchronized reset withdraws the handshakes in the same cycle
       as it resets the logic behind them (see S6).
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``
   * - R7
     - A ring reset during an apply leaves some tiles with the new weights
       and others with the old.
     - high
     - The ring holds a frozen flag that only clears after the core's
       acknowledge is seen low, and each tile copies only while its own
       synchronizer of that flag reads 1 (see S5).
     - ``test=ring_apply +short +sweep_step=1 +probe_every=1`` in the
       sign-off list, on the RTL and on every netlist: a ring reset in
       each of the 12 ring cycles and a core reset at each of the 26 core
       offsets of the handshake, each followed by a decode that shows
       which weight set every tile holds
   * - R8
     - The first slide commits empty rounds, and a stream's last rounds
       wait in the history to be matched with the next stream.
     - medium
     - The first decode waits for eight rounds, and a last-round flag
       makes its slide mask later edges, commit every round and empty
       the window.
     - ``test=stream``
   * - R9
     - A 10 ns ring port budget leaves no setup time in scan shift at
       10 ns.
     - medium
     - The ring budgets hold in mode ``func``. Mode ``shift`` has budgets
       of its own in the constraints chapter.
     - sign-off's slack check in mode ``shift`` at every corner, on the
       routed tile and top (run records R05 and T02)
   * - R10
     - The registers named in the plan put a 9 by 9 tile near 33,000
       cells, over the 25,000 estimate.
     - high
     - The first synthesis counts cells, and the patch size is set to the
       size nearest 25,000 cells per tile.
     - cell count at the first synthesis, in the run records
   * - R11
     - Checkerboard bumps give about 2.1% of static drop at the top, over
       a 1.9% share, and a 170 um die leaves the north tiles beyond the
       last bump row.
     - medium
     - The shares are 2.1% for the top and 0.3% for the tile. The die is
       aligned to the bump array and the supplies are fed under each pad.
     - sign-off's IR drop check at both levels, with the top fed at the
       bump points (run records R04, R05 and T01, T02)
   * - R12
     - Updating each tree blossom's dual in a single-port SRAM takes two
       accesses per iteration, 14 cycles for seven blossoms.
     - medium
     - A blossom's dual is stored at its last label change and the growth
       since then is added on a read.
     - ``test=workload``, iteration period assertion
   * - S1
     - The newest round's forward edges were masked. With unit weights, a
       defect in round 7 whose partner arrives in round 8 pulls a round-3
       defect across time, and the committed correction plus the next
       slide's make a logical error from four faults.
     - high
     - The newest round's forward edges end on an open future boundary at
       their own weights. They are masked only in the round that ends a
       stream.
     - ``test=directed``, future-boundary case, checked against the model
   * - S2
     - After a blossom grows, the edges between its children are no longer
       tight, so find-link cannot recover them when the blossom is traced
       or expanded, and absorbed vertices lose the child they came from.
     - high
     - Every vertex keeps its owning defect beside its node. Blossoms
       keep their cycle order, and before tracing the controller shrinks
       each blossom back to zero dual and restores its children, so the
       links between them are tight again and find-link sees them. Stored
       link edges were tried and dropped, because a link can run through a
       zero-dual vertex that a third node absorbs later.
     - ``test=directed``, blossom that grows before it is traced
   * - S3
     - A vertex absorbed over a forward edge from the earlier round never
       learns its node, because pointers crossed the link in one
       direction only.
     - high
     - Node and owner pointers cross the links in both directions.
     - ``test=directed``, absorption in both directions
   * - S4
     - The plan did not say whether a syndrome beat holds raw outcomes or
       defects. A control system that sends outcomes would see one data
       error as a defect pair in every later round.
     - medium
     - A beat holds raw outcomes, and the ingress forms each round's
       defects against the previous round of the same stream.
     - ``test=directed`` and ``test=stream`` vectors, formed from outcomes
   * - S5
     - A decision to apply, taken early in a slide and kept, can outlive a
       ring reset, so the tiles' synchronizers of the falling frozen flag
       resolve apart.
     - high
     - The controller keeps no pending decision and reads the request in
       the cycle that issues the apply.
     - ``test=ring_apply +short +sweep_step=1 +probe_every=1`` in the
       sign-off list, as for R7
   * - S6
     - An asynchronously asserted reset pulls ``corr_valid`` or
       ``syn_ready`` low inside the partner's setup window.
     - medium
     - The reset synchronizer samples both edges of the reset, and the
       handshakes fall in the same clock cycle as the logic is reset.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``
   * - F1
     - The top's power of 28.1 mW (run T02) is less than the eight tiles'
       own 8 x 7.02 mW. That run read a partial tile report, so each tile
       entered the top's power and IR runs at 0 W and the top's IR drop of
       1.68% and 1.93% left the tiles' current out.
     - high
     - The top's sign-off reads the tile's whole run of the same build,
       in which each tile counts with its own run's power. The targets
       check fails when a tile draws less in the top's run than in its
       own.
     - run T03 (85.2 mW with the tiles, drop 2.00% and 2.02%)
   * - F2
     - The power runs averaged over the whole short workload run,
       power-on reset and window load included, not over the peak.
     - medium
     - ``test=workload`` prints ``peak_start_ns`` and ``peak_end_ns``
       around the decode of the peak burst, and both levels' power runs
       count only that window (Power in the specification).
     - ``test=workload``, runs R06 and T03
   * - F3
     - The README gave the 1x drops as figures at 1.25 times peak power,
       and no check held the two levels' drops together.
     - medium
     - Both figures are given, and the targets check holds the combined
       worst drop per rail at 1.25x to 3%.
     - ``make check-targets``, ``make ir-maps``
   * - F4
     - The spine and the tiles' port registers differed by 20.2 to
       35.0 ps (target under 20 ps), because the tree builder balanced
       each tile by the latest register of its view, and the port
       registers came 17 to 22 ps early.
     - medium
     - A delay buffer on each tile clock pin, sized on the global routes
       against the tile's own port register insertion, and a clock ECO on
       the extracted layout that picks its flavour.
     - flat timing and ``make check-targets``, run T03
   * - F5
     - The project's own pending rows used keys with a colon, which read
       as a configuration's check.
     - low
     - The rows are keyed by plain names.
     - ``signoff/pending``
   * - F6
     - The placed cell count of about 346,000 stood against an estimate
       of 214,000 that no part of the plan derived.
     - medium
     - The planned size is derived from its parts in the Sizes chapter of
       the specification.
     - Sizes in the specification, ``make check-targets``
   * - F7
     - Survivors with a known catching test stayed uncaught, and the
       sign-off list ran over its 40 s budget.
     - medium
     - The catching cases joined the sign-off list (Mutants the bench
       misses).
     - the mutant check of both levels
   * - F8
     - The T02 record held a stray placeholder line, and the top picture
       was covered by the grid.
     - low
     - The line is replaced by the levels result, and the pictures are
       drawn with the grid hidden, with a density picture of each level.
     - ``make pictures``
   * - F9
     - The floorplan check gives 54.4% from the synthesized area, but the
       routed tile's cells take about 67% of its core.
     - low
     - Both are given, and the 54% target is held at the synthesized
       area (Floorplan).
     - ``make check-floorplan``
   * - G1
     - The tile had 2,433 hold buffers on scan links and the top 447.
       Chains were stitched by place before the tree, and a link between
       two leaves missed hold by the derates and uncertainty on the clock
       path below the last shared buffer, not by the scan input's hold
       time or wire. Of the 1,159 hold buffers on data inputs, 1,069 sat
       behind ports with a minimum input delay of 0.
     - high
     - The chains are ordered along the tree once it is built, and hold
       repair pads only the ends that miss the margin: 102 on scan links
       in the tile and 8 at the top. Minimum input delays of 15 ps moved
       the data hold buffers to the top, so the budgets stay at 0.
     - runs R07 and R08, ``make check-targets``
   * - G2
     - The tile had 2,059 repair buffers and inverters, built mostly by the
       placer's own repair passes on a half-spread placement, about half
       on the vertex state and the node's broadcast nets.
     - medium
     - The placer's passes are off. The clock gates of G4 then brought
       setup repair at their enables after the tree, and three attempts
       left 1,345 repair cells against 1,200 (listed as a miss).
     - run R07, ``signoff/pending``
   * - G3
     - 2,761 repeaters on the two wrap links came from the default repair,
       which judged them with the kit's average wire values.
     - medium
     - One planned BUFx4f per wrap net at the middle of the spine, derived
       in the Floorplan chapter, and placement estimates wires on M4. The
       top's own cells fell from 24,655 to 21,833.
     - runs T05 and T06
   * - G4
     - Clock and registers drew 88% of the tile's 7.12 mW, with 6,570
       flip-flops clocked every cycle while the vertex and edge state
       changed in under 0.5% of cycles.
     - medium
     - Two gates per vertex (dual value, pointers), three for the local
       edge checks and six for the flip bits, each on the RTL's own update
       condition. The tile draws 4.50 mW; the forward edges stay ungated.
     - the activity probe, runs R07 and R08
   * - G5
     - The peak window has 0.39% of vertex-cycles and 0.41% of edge-cycles
       active, far below the requirements' peak, and no figure gave the
       grid's headroom.
     - medium
     - The IR drop page gives the largest tile power at which each rail
       meets its limit, a lower bound since static drop is linear in the
       currents. The grid of release 1.0 stays.
     - ``make ir-maps``, run V02
   * - G6
     - The hand-off constraints sourced the sign-off environment's clock
       arrival helper, which a chip team does not have.
     - medium
     - Plain constraints per level, mode and corner with the reference pin
       resolved at each corner, checked in a timer session without the
       helper against sign-off to 0.1 ps.
     - ``make handoff-check``, run V02
   * - G7
     - The abstracts marked ``core_clk`` and ``ring_clk`` as signal pins.
     - low
     - Both abstracts mark them USE CLOCK, and a check fails otherwise.
     - ``make handoff-check-lef``
   * - G8
     - The README gave the combined drop at the tiles before the worst
       point of the block and did not say how the SRAMs' power is counted.
     - low
     - The worst drop anywhere comes first, with the 4 mW that sign-off
       adds to each SRAM's Liberty power.
     - README
   * - G9
     - The tile's 2 um bins reached 100% along the spine-facing edge and
       the top's 97% beside the history SRAM.
     - low
     - Neither block is a routing cause (the congestion map shows none
       there). In the tile most of the hold buffers there sat on scan links
       into the record registers, which G1 removed: bins at 95% or more
       fell from 66 to 14. Padding the top's hold buffers gained little, so
       they are not spread; its bins at 95% or more fell from 18 to 10 with
       the planned wrap repeaters.
     - runs R07 and T05, ``make pictures``
   * - G10
     - ``make signoff`` on a machine without matplotlib signed off both
       levels but stopped at the IR maps and pictures.
     - medium
     - ``make signoff`` and CI install the Debian packages that the build
       uses.
     - ``scripts/install_packages.sh``, run V02
   * - G11
     - On the gated RTL the top's mutant check caught 25 of 30 mutants,
       under its bar of 26. The gates changed the text that the draw comes
       from, and two survivors are new draws: a stuck carry term of edge
       63's slack adder and an inverted defect flag in the node's zero
       test. The full ``directed`` and ``workload`` runs catch neither.
     - medium
     - None in release 1.1, whose testbench is locked. The catching cases
       were listed for the next release, and the check stood in
       ``signoff/pending``, so the top was not signed off. Closed in
       release 1.1.1 by G12: 27 of 30 and 19 of 20.
     - runs T06, T07 and V03, ``tb/pending.rst``
   * - G12
     - The survivors of release 1.1 were listed with likely causes that were
       not traced. Traced against the good design, each is a gap in the
       tests: the clock gates load a register only when its gate opens, or
       only weights of its own make the mutated term decide a step (the
       carry into bit 7 of tile 2 edge 63's slack, a defect zero event in
       tile 7, vertex 1's shrink limit). No trace showed a fault of the
       design.
     - medium
     - One short stream for each survivor that a port can show, joined
       into the case ``bench_survivors`` under one weight set, in both
       sign-off lists. It catches two main and three control survivors of
       the top's draw and one main and three control survivors of the
       tile's. The rest are argued in ``tb/pending.rst``.
     - ``test=directed,case=bench_survivors``, runs R09, T07 and V03
   * - G13
     - The grid's headroom scaled the SRAMs' and the top's own currents
       with the tiles', and so bound at 4.74 mW a tile, below the 7.12 mW
       tiles that release 1.0 signed off on the same grid.
     - medium
     - Superposition: two top runs that change only the tiles' power give
       each node's drop as a line in tile power, checked against the
       sign-off run. The first limit reached is the tile's own 0.3% share
       on VSS, at 5.33 mW; 3% at 1.25 times anywhere holds up to 13.35 mW
       (VDD) and the top's share up to 9.38 mW (VDD).
     - ``make ir-maps``, run V03
   * - G14
     - No figure gave the tile's power at the requirements' peak, where
       every vertex and edge element changes on every iteration.
     - medium
     - An estimate on the routed tile at TT, with one change of every
       element in each 11-cycle iteration and the gates opening for it,
       gives 7.50 mW. At 1.25 times that power the top and the block meet
       their limits, and the tile's own drop (0.405% VDD, 0.528% VSS)
       misses its share of 0.375%. The grid stays as it is, and the miss
       is listed with the change it would need.
     - ``make tile-peak-power``, ``signoff/pending``
   * - G15
     - Control survivor ``releasing`` of tile vertex 18 is argued from the
       controller's command order and a model emulation of 1,522 windows,
       not from a proof.
     - low
     - None. It stays a survivor, listed with the test at the tile's own
       port that would catch it.
     - ``tb/pending.rst``
   * - E1
     - Counts kept by tile give wrong words from the second slide on. In a
       12-round stream slide 1 moves the tags of positions 4 to 7 down to 0
       to 3 while rounds 8 to 11 load into tiles 0 to 3, so counts read by
       tile put the counts of rounds 8 to 11 on the words of rounds 4 to 7.
     - high
     - The controller keeps the counts by window position beside the tags
       and moves them down by four at the end of each slide.
     - ``test=sustained`` and ``test=stream`` on the patched bench, whose
       words the patched model wrote, in runs E02 and V04
   * - E2
     - The added scan flip-flops lengthen chains 40 to 43. An odd chain
       turned even keeps its end inverter and inverts, against the
       integration guide's table, and a tester program for 1.1.1 fails.
     - medium
     - Only ``corr_data[96:91]`` changes in function. The integration
       guide gives each chain's length and polarity in both releases, and
       the scan shift check holds the traced chains to that table.
     - the scan shift check of release 1.2 on the ECO's netlist, runs E01
       and V04
   * - E3
     - The sign-off list already has the bench's limit of 12 runs, and a
       case file holds only beats and words, so a new run with a
       mid-stream reset or a held ``corr_ready`` can be neither added nor
       written as a case.
     - medium
     - New streams join ``bench_survivors``. The patched bench forms each
       count from its beats and prints, for every run, the words it checked
       with a count above 0 by case. ``reset_core`` and ``backpressure``
       fail unless they check such a word after a mid-stream core reset and
       held while ``corr_ready`` is low. No window of the 7 by 7 patch
       overflows the 128-entry blossom table, so no run can show an
       overflow word's count. ``overflow`` checks its densest windows
       instead, and the miss is listed in ``signoff/pending``.
     - ``test=reset_core``, ``test=backpressure`` and ``test=overflow`` on
       the patched bench
   * - E4
     - Copying only the changed registers' fan-in cones leaves the history
       SRAM's write-data pins 54:49 on tie cells, so every count reads 0
       and gate simulation and equivalence fail.
     - high
     - The ECO copies the cones of the changed registers and of the
       changed macro inputs and connects them, and removes the tie cells.
     - ``equiv``, ``rtl`` and ``gatesim`` of runs E02 and V04
   * - E5
     - An ``except`` entry that names an added clock-tree sink matches no
       change of a start cell and fails the frozen check.
     - low
     - ``except`` names only the start cells that the change removes.
       Added cells are not listed.
     - ``frozen`` of runs E01, E02 and V04
   * - E6
     - CI ran only the lock, design and bench checks on the ECO's
       configuration, the model and specification were not ordered before
       the RTL, and the bench patch had no author apart from the RTL
       patch's.
     - medium
     - CI runs coverage and mutants on the ECO's configuration too. The
       interface chapter and the model's patch come first, and the bench
       and case patch is written from the interface chapter apart from the
       RTL patch.
     - CI of release 1.2 (commit 604bd28) and the order of its patches
   * - L1
     - A tile setup bound of 5 ps below +3.4 ps, never below 0, is 0 ps.
       The tile's worst path is the link input ``east_grown_in[64]`` on its
       550 ps budget, where the spares beside the links would serve, so the
       first metal-only change through a link-side spare fails the tile's
       own sign-off, though flat timing has +36.7 ps.
     - high
     - Setup at SS keeps at least +10 ps and at least the delay of the
       longest connection from an x2 spare to a cell's nearest group as
       built, 20.0 ps in the tile and 37.7 ps at the top, so the goals are
       +20 and +38 ps in both modes, with hold of at least +3 ps at SS and
       FF (Top floorplan, Group pitch). The link cycle is split again, to
       0.35, 0.15 and 0.50 ns, after a first split of 0.37, 0.15 and
       0.48 ns left ``east_grown_in[40]`` at +19.2 ps (Tile port budgets).
     - the setup and hold goals of both sign-off configurations, ``make
       spare-wire-delay``, and the targets check's flat margins of +20 ps
       setup and +3 ps hold; a sign-off run of the tile with the present
       split gave +24.6 ps, and the release build +36.4 ps at the tile
       and +64.7 ps at the top (runs R13 and T12)
   * - L2
     - Port register skew kept under 20 ps leaves no room for a spare
       flip-flop joined to a leaf. Release 1.2 has 19.9 ps at ``u_tile3``,
       and three added sinks on one leaf moved ``u_tile7`` from 15.2 to
       21.6 ps (record E01). A metal-only change cannot add a clock buffer.
     - medium
     - At most 15 ps at every tile, met by a clock subtree of the tile's
       own port registers, leaf moves of the spine's port registers on the
       tree and on the routed layout, and the clock ECO's sizing of each
       tile's delay buffer aimed at the skew itself (Top floorplan, Port
       register skew). A spare flip-flop never joins a leaf of the spine's
       port registers or a net that reaches a tile's clock pin, and the
       added load of any other leaf is checked against the 15 ps
       (integration guide, Metal-only changes).
     - the targets check's port skew target on flat timing at SS, 10.5 to
       11.8 ps in the build of 4a24a8d (record V05) and 10.7 to 13.1 ps in
       the release build, where the clock ECO aims at 13 ps after 15.6 ps
       at ``u_tile3`` with an aim of 15 ps (record V06), and its self-test
       with 15.5 ps at ``u_tile3``
   * - L3
     - Spares counted as placed or repair cells break the tile's target of
       at most 37,500 placed cells (37,464 in release 1.1.1, with about 375
       spares to come) and its utilization ceiling of 55% (54.8%, which the
       spares' area would raise by over half a point).
     - medium
     - The size and utilization targets count the cells without the spares
       and their tie cells. The spares are counted by type against the
       plan's table, and the records give both figures (Sizes, Spare
       cells).
     - ``make check-targets``, which counts placed and repair cells and
       utilization without the spares and the spares by type against the
       plan, and the cell census's spare and tie counts
   * - L4
     - An old commit no longer passes a new sign-off run against the
       present bench and cases, so a README that says each earlier release
       is rebuilt from its commit cannot promise a new SIGNOFF PASS.
     - low
     - The README says that each earlier commit rebuilds exactly and that
       its sign-off is the one recorded in runs V01 to V04.
     - the README's rebuild notes, runs V01 to V04
   * - L5
     - A committed checker of the LEF pins would be an own check of what
       sign-off's frozen check covers, and no start database of release
       1.1.1 remains in ``main`` for that check to compare with.
     - low
     - The tile's pins come from its unchanged floorplan and pin scripts.
       The top's pin stage draws each pin in its slot of release 1.1.1's
       abstract, since the pin placer moved 76 of 315 pins on the new
       netlist of commit 4a24a8d. No own check of the LEF is added; the
       release record gives the difference of the pin sections of the LEF
       files of 1.1.1 and 1.3 (integration guide, Layers).
     - the LEF ``PIN`` sections against release 1.1.1's, empty at both
       levels, 1,259 pins of the tile and 315 of the top (record V06);
       the pin stage seen to stop on a slot plan without ``syn_data[5]``
       and on a slot outside the spine's band (record V06)
   * - L6
     - Spares inserted after the database that CI's floorplan check reads
       escape that check. Spare cells serve no function of the release and
       need a written reason, and full scan was stated for every
       flip-flop, which spares in no chain do not meet.
     - medium
     - The spare stage runs right after global placement, inside CI's tile
       flow. The documents give the reason, a later repair of the function
       (Top floorplan, Spare cells), and full scan holds for every
       flip-flop that the function uses, a spare being stitched by the
       change that uses it (specification, Test).
     - ``make ci-layout``, whose placed tile holds the spares, with ``make
       check-floorplan`` and its self-test; the scan shift check's spare
       rules; the reason in the floorplan and specification chapters
