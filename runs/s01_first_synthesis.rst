S01: first synthesis and the patch size
=======================================

The tile RTL of commit c585ebb was synthesized at the slow corner with the
project's synthesis script and the tile's functional constraints, once at
each of three patch sizes, to set ``PATCH_ROWS`` and ``PATCH_COLS``. The
top was not part of this run.

========= ========= =========== =========== ====================
Patch     Cells     Registers   Area (um2)  Worst slack (ps)
========= ========= =========== =========== ====================
9 by 9    52,696    10,514      7,751       -239
9 by 7    38,755    7,947       5,826       not read
7 by 7    31,245    6,386       4,700       -177
========= ========= =========== =========== ====================

The registers that the specification names account for most of the area
at every size. At 9 by 9 they are the primal records (2,560 bits), the
ring stages and working weights (2,160), the link pointer shadows (1,520),
the vertex state (2,000) and the edge-check registers (1,600). The kit's
flip-flops have only an inverted output, which adds about one inverter per
register. A 9 by 9 tile is therefore twice the 25,000-cell estimate, and no
local saving closes that gap.

The size nearest 25,000 cells per tile is 7 by 7, so the patch is set to 7
by 7 (24 vertices, 84 edges per tile). The code distance becomes 7, which
corrects any three faults in the window. Nothing else in the RTL changes.

The worst paths at both sizes run from the tile's ``core_rst_n`` input,
which arrives late by its port budget and fans out to every vertex, and
from the link pointer phase register to the ``*_ptr_out`` ports. Both are
taken up in the next RTL change: the tile registers its reset inputs once
before the fan-out, and the pointer outputs leave from registers.
