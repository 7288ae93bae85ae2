T05: the top's wrap links, own cells and density
================================================

Release 1.0's top grew from 16,443 synthesized cells to 24,655 placed
(+50%, run T04). The design repair inside timing-driven global placement
added 5,014 buffers and inverters before any other step, and 2,761 of those
left in the final netlist were repeaters on the two wrap links (``u_tile3``
to ``u_tile4`` and ``u_tile7`` to ``u_tile0``). The target of release 1.1
is at most 23,000 placed cells of the top's own. The layouts of this
record were built with ``make top-gds`` against release 1.0's tile views,
runs A to H, and then against the tiles of run R07.

Wrap links
----------

The repair judged the long wrap nets with the kit's average wire values
(32.3 ohm/um and 0.173 fF/um, close to M2 and M3). On that estimate a net
of 210 um reaches about 397 ps of slew at its far end, against about 223 ps
on M7, so the repair built chains of up to eight INVx1 and BUFx2 cells.
They made the wrap paths slower: ``u_tile0/west_grown_out[112]`` arrived
at 427.2 ps and seven repeaters added 226 ps, for +153.4 ps of slack.

The repeaters are now planned (``flow/top/links.tcl``, derived in the
Floorplan chapter, Wrap link repeaters). Each of the 1,058 wrap nets gets
one BUFx4f, placed and fixed before global placement in the band between
the SRAM halo and the tile rows, at the middle of the spine where every
wrap net crosses it. The tile's link outputs rise in 99 to 160 ps into
23 fF at SS, so one repeater at the middle halves each net to at most
about 133 um (28 fF on M4 with the next pin). A trial that left nets under
140 um unbuffered missed the slew limit on 17 of them on global routes
(398 ps on ``u_tile0/west_push_in``). The worst wrap path then had +193.3 ps
of setup at SS, and no wrap net needed a hold buffer.

Placement now estimates signal wires with M4's values instead of the
kit's average, which cut the repair on the reduction wires from 557 to
372 cells.

Side effects and their fixes
----------------------------

Each change below was forced by a failing run and is in the flow.

* The tile clock delay buffer's nets are routed again after each size is
  tried, because a wider size left its pin off its global route and the
  route stage stopped on ``u_tile3`` (run A).
* ``scan_en`` gets ten core cycles to ``ring_clk`` registers in the layout
  constraints, as it already had to ``core_clk`` registers. The route stage
  had stopped on three such paths at -77.0 ps on global routes (run A). In
  mode shift both clocks run at 10 ns, and sign-off's constraints are
  unchanged.
* ``ring_rst_n`` is repaired against an input 20 ps earlier in the layout,
  because flat timing missed hold there by 0.03 ps at FF (run B).
* Clock leaves with over 80 ps of slew at SS take their SLVT flavour,
  since sign-off's clock slew read 61.3 ps against its 60 ps (run C).
* The clock ECO tries both flavours on four candidate buffers for the port
  register skew, which had reached 20.4 to 23.4 ps on three tiles (runs D
  and E).

Density beside the history SRAM
-------------------------------

The congestion map shows every congested gcell around the blossom table,
none beside ``u_history``, and detailed routing ends with no violation.
The dense bins beside ``u_history`` hold the ingress registers, their hold
buffers into the SRAM's write data and the syndrome input buffers. Padding
the hold buffers moved the 2 um peak only from 100% to 98.3%, so nothing was
spread. The 5 um bins peak at 93.8% (97.1% in release 1.0), with no bin at
95% or more.

Results
-------

============================== ============ ============ ============
Figure                         T04 (1.0)    Run F        Commit edd2dc7
============================== ============ ============ ============
Own placed cells               24,655       22,612       21,833
Repair cells                   5,016        3,164        3,400
Wrap-link repeaters            2,761        1,058        1,058
Hold buffers                   2,459        2,296        1,359
Growth from synthesis          50%          38%          33%
Sign-off setup SS, func (ps)   +70.8        +51.9        +74.3
Sign-off hold FF (ps)          +9.2         +6.9         +8.3
Flat hold FF (ps)              +9.4         +7.2         +7.8
Port register skew, flat (ps)  5.6 to 15.0  12.6 to 17.9 12.4 to 19.0
============================== ============ ============ ============

Run F is the top on release 1.0's tile views at commit 2c39049. The last
column is the top on the tile of R07's last row, where hold repair pads
only the ends that miss the margin, and sign-off's slack, clocks,
electrical, placement and routing checks passed (``signoff run --only``).
Repair counts, as the targets check does, every cell that is not
synthesized, scan, hold, port or clock tree, so it includes the 1,058
planned repeaters. The whole
sign-off of the top is run T06.

Not done
--------

The broadcast branches are an INVx1 and INVx6 pair for each tile load, and
a planned repeater per load would cost more cells than it saves. The
remaining repair in the spine's own logic (about 1,170 cells) was not
planned. A trial that clocked the SRAMs one level up the tree saved 473
hold buffers (run H) but put ``u_tile4``'s port register skew at 21.0 ps,
so it is not in the flow.
