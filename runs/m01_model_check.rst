M01: reference model against an exact matching
==============================================

``model/check_model.py`` decodes random streams with the reference model and
compares the matching weight of every window with a minimum-weight perfect
matching from networkx on the same window graph (with the spatial boundary
and the open future boundary, shortest paths over the same weights). It
also checks that each window's flips account for its defects and that a
finished stream leaves no defect.

========================= ==================================================
Setting                   Value
========================= ==================================================
streams                   2,000, half of them with random ring weights
windows                   4,550
edge error rates          0.2% to 10%
weight mismatches         0
windows with wrong flips  0
inconsistent streams      0
========================= ==================================================

The controller RTL, driven with the eight real tiles in its own harness,
gives the model's correction words on all 20 cases in both simulators. At
the 7 by 7 patch a window has at most 192 vertices and so at most 95
blossoms, so the 128-entry table cannot overflow from the ports. The
fallback is tested in that harness with a table limit of 1.
