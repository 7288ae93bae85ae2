P02: tile timing after the reduction change
===========================================

P01 missed setup by 88 ps, every failing path running through the one-cycle
minimum over 14 edge step limits. The reduction was rebuilt as levels that
compare four values at once, spread over the two cycles between the edge
check and the record, and the edge check now subtracts the near end from
the weight first. ``tile_id``, which is tied at the top but carried the
broadcast budget, is registered once.

The tile's output load changed between the two runs (20 fF on the link and
``rd_*`` outputs), which alone moved the old RTL from -88 to -30 ps, so the
fair comparison is on the current constraints.

=========================== ============ ============ ======= ===========
RTL                         WNS (ps)     TNS (ps)     Cells   Area (um2)
=========================== ============ ============ ======= ===========
before, constraints of P01  -88.2        -8,584       30,838  5,387
before, current             -30.3        -1,544       31,550  5,439
after, current              +30.3        0            32,064  5,505
=========================== ============ ============ ======= ===========

Over six placement seeds the new RTL gave +29.8 to +32.7 ps with no
negative slack, against -30 to -53 ps for the old one over four. The
worst paths left start at the link inputs, which arrive 550 ps into the
cycle. Hold, the clock tree and routing were not part of this run.
