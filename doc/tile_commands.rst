Tile command set and dual phase
===============================

This chapter defines what a tile does with each broadcast command, what it
reports on ``rd_*``, and what crosses the east and west links. The window
controller and the reference model both rely on it, so the semantics are
given at the level of whole commands. The constants are in ``qdec_pkg``.

Vertex state
------------

Each vertex element holds the fields below. The element index is the vertex
number of the patch in row-major order of the stabilizer positions.

========== ===== ==========================================================
Field      Bits  Meaning
========== ===== ==========================================================
defect     1     defect flag of this round
grown      12    how far the covering region reaches past the vertex
speed      2     ``SPEED_STAY``, ``SPEED_GROW`` or ``SPEED_SHRINK``
node       10    outermost node covering the vertex, ``NODE_NONE`` if free
owner      9     ``{tile, vertex}`` of the defect whose region absorbed it
pedge      8     edge through which it was absorbed, ``8'hff`` for none
record     2x32  primal record words, used by the controller only
========== ===== ==========================================================

A vertex is *free* when its node is ``NODE_NONE``. A free vertex always has
grown 0, speed stay, owner ``OWNER_NONE`` and pedge ``8'hff``.

Node identifiers are 10 bits. A defect node is ``{1'b0, tile[2:0],
vertex[5:0]}`` and a blossom is ``{1'b1, 2'b00, index[6:0]}``.
``NODE_BOUNDARY`` stands for the spatial boundary and for the open future
boundary.

Edges
-----

Each tile holds the edges of ``qdec_graph_pkg`` for the chosen size. The
edges are indexed in this order: space-like, boundary, then the forward
(cross-round) edges, time-like first and diagonal after. The forward edges
join a vertex of this round to a vertex of the next round, which lives in
the east neighbour (physical tile ``(tile_id + 1) mod 8``). Forward edge
``k`` is edge ``NUM_LOCAL_EDGES + k``. A later tile refers to the forward
edge ``k`` of its west neighbour as ``pedge = NUM_EDGES + k``.

The working weight of an edge is ``{ring[7:1], 1'b0}``, or 2 where that is
0, so every weight is even and between 2 and 254. A core reset sets every
working weight to ``WEIGHT_DEFAULT`` (2).

The forward edges of a tile follow its ``fwd_mode``:

* ``FWD_LINKED``: they join the east neighbour's vertices.
* ``FWD_OPEN``: they end on the open future boundary, at their own weight,
  and behave as boundary edges. The tile that holds the newest round of a
  window uses this mode.
* ``FWD_MASKED``: they do not exist. The tile that holds the last round of
  a stream uses this mode.

Edge check
----------

Every cycle each edge compares its endpoints. A grown value is saturated
at 255 before the compare, a free vertex and the boundary count as grown 0,
and the boundary counts as a node of speed stay that never absorbs. With
``g_u + g_v`` the saturated sum and ``w`` the weight, an edge whose two
endpoints have the same node, or are both free, gives nothing. Otherwise:

=================== ===================== ================================
Endpoints           Step limit            When ``g_u + g_v == w``
=================== ===================== ================================
grow and free       ``w - g_u``           absorb the free vertex
grow and grow       ``(w - g_u - g_v)/2``  conflict
grow and stay       ``w - g_u - g_v``     conflict
grow and boundary   ``w - g_u``           conflict with ``NODE_BOUNDARY``
any other pair      none                  nothing
=================== ===================== ================================

The halving rounds down. Every shrinking vertex also offers its grown value
as a step limit, and a shrinking defect vertex whose grown value is 0 is a
*zero* event. The step limit of a tile is the smallest of these, or
``STEP_INFINITE`` when there is none.

In a conflict record, endpoint A is the growing one. Where both grow, A is
the edge's first endpoint.

Commands
--------

A command is applied to the vertex state in the cycle after ``bc_*`` is
registered. Fields not named are ignored.

======================= ==================================================
Operation               Effect
======================= ==================================================
``OP_NOP``              none
``OP_GROW``             every growing vertex adds ``bc_value``, every
                        shrinking one subtracts it; a shrinking non-defect
                        vertex that reaches 0 is released (becomes free).
                        The edge check on the state that follows is then
                        used once for absorption (below).
``OP_CLEAR``            all tiles: grown 0 and pedge none; a defect vertex
                        becomes its own node and owner with speed grow; any
                        other vertex becomes free; both record words of
                        every vertex are set to ``{bc_node, bc_arg,
                        bc_value}``; all flip bits are cleared. Defect
                        flags, weights and ``fwd_mode`` are kept.
``OP_LOAD``             tile ``bc_addr[10:8]``: defect flags := ``bc_load``
``OP_CONFIG``           tile ``bc_addr[10:8]``: ``fwd_mode := bc_value[1:0]``
``OP_SET_SPEED``        vertices with node ``bc_node``: speed :=
                        ``bc_value[1:0]``
``OP_SET_NODE``         vertices with node ``bc_node``: node := ``bc_arg``
``OP_SET_NODE_OWNER``   vertices with node ``bc_node`` and owner
                        ``bc_arg[8:0]``: node := ``bc_value[9:0]``
``OP_READ_VERTEX``      vertex ``bc_addr``: ``rd_data`` := word
                        ``bc_value[0]`` (below)
``OP_READ_RECORD``      vertex ``bc_addr``: ``rd_data`` := record word
                        ``bc_value[0]``
``OP_WRITE_RECORD0``    vertex ``bc_addr``: record word 0 :=
                        ``{bc_node, bc_arg, bc_value}``
``OP_WRITE_RECORD1``    the same for record word 1
``OP_FIND_LINK``        report the lowest tight edge with one endpoint in
                        node ``bc_node`` and the other in node ``bc_arg``
                        (``NODE_BOUNDARY``: a boundary edge or an open
                        forward edge) as a ``KIND_LINK`` record
``OP_TRACE``            place the trace token on vertex ``bc_addr``
``OP_READ_CORRECTION``  tile ``bc_addr[10:8]``: ``rd_data`` := bits
                        ``32*bc_value[1:0]`` upwards of the tile's
                        correction vector
``OP_MISC``             sub-operation in ``bc_value[3:0]``, below
======================= ==================================================

``OP_MISC`` sub-operations:

======================= ==================================================
Sub-operation           Effect
======================= ==================================================
``MISC_FLIP_EDGE``      tile ``bc_addr[10:8]``: toggle the flip bit of
                        edge ``bc_addr[7:0]``
``MISC_PUSH_FLIPS``     tile ``bc_addr[10:8]`` sends the flip bits of its
                        forward edges east; the east neighbour toggles the
                        defect flag of each forward edge's far endpoint
                        once for each set bit
``MISC_APPLY_WEIGHTS``  every tile whose own synchronizer of
                        ``ring_frozen`` reads 1 copies its ring stages into
                        its working weights
``MISC_TOGGLE_DEFECT``  vertex ``bc_addr``: toggle its defect flag
======================= ==================================================

``OP_READ_VERTEX`` word 0 holds grown in bits 11:0, speed in 13:12, the
defect flag in 14 and pedge in 23:16. Word 1 holds node in bits 9:0 and
owner in 24:16. Unused bits read 0. Only the addressed tile drives
``rd_data``; every other tile drives 0.

Absorption
----------

Each ``OP_GROW`` (``bc_value`` 0 included) is followed by exactly one
absorption evaluation, on the state right after the grow. Every free vertex
that has at least one tight edge to a growing vertex joins the growing
vertex's node with speed grow, grown 0, the grower's owner, and pedge set to
that edge. Where several edges qualify, the lowest index wins: the tile's
own edges first (``0`` to ``NUM_EDGES-1``), then the west neighbour's
forward edges (``NUM_EDGES + k``). The ``rd_absorb`` flag of that same
evaluation is 1 when any vertex is absorbed. No other command absorbs.

Tracing
-------

The trace token moves one vertex per cycle towards the owner of the vertex
it started on. At a vertex whose pedge is not none it toggles the flip bit
of that edge and moves to the edge's other endpoint. The flip bit of a
forward edge lives in the tile that owns the edge, so a token that leaves
a tile over a forward edge toggles that bit on the way. At a vertex whose
pedge is none the token stops. ``rd_busy`` is 1 while a token exists
anywhere. The controller issues one ``OP_TRACE`` at a time.

The correction vector of a tile has one bit per data qubit (index
``row * PATCH_COLS + col``). It is the exclusive OR, over every edge whose
flip bit is set, of that edge's data qubit. Time-like edges have none.

Reduction record
----------------

Every cycle a tile drives one record on ``rd_*``. The record driven at the
4th rising edge after the edge that registers a command on ``bc_*``
(``TILE_RD_LATENCY``) describes the edge check of the state that this
command produced, before the absorption that it triggers.

============== ===== ======================================================
Port           Bits  Meaning
============== ===== ======================================================
``rd_step``    12    smallest step limit, ``STEP_INFINITE`` for none
``rd_kind``    2     ``KIND_NONE``, ``KIND_CONFLICT``, ``KIND_ZERO``,
                     ``KIND_LINK``
``rd_absorb``  1     the absorption evaluation absorbed a vertex
``rd_busy``    1     a trace token exists in this tile
``rd_node_a``  10    node of endpoint A (the grower), or of the zero vertex
``rd_node_b``  10    node of endpoint B
``rd_vert_a``  9     ``{tile, vertex}`` of endpoint A
``rd_vert_b``  9     ``{tile, vertex}`` of endpoint B, ``VERTEX_BOUNDARY``
``rd_edge``    11    ``{tile, edge}`` of the edge, owning tile
``rd_data``    32    read data
============== ===== ======================================================

A tile reports ``KIND_LINK`` only for ``OP_FIND_LINK``. Otherwise it
reports its lowest-indexed conflict edge, else its lowest-indexed zero
vertex, else nothing. The top's tree ranks the records: a conflict or a
link first, then a zero on a defect node, then a zero on a blossom. It
keeps the highest-ranked record, from the lowest tile index among equals,
the smallest step, and the OR of the flags and of ``rd_data``.

Links
-----

The east port of tile ``t`` faces the west port of tile ``(t+1) mod 8``.

===================== ======= ===== ========================================
Port                  Dir     Bits  Content
===================== ======= ===== ========================================
``west_grown_out``    out     320   saturated grown value of each vertex
``west_speed_out``    out     80    speed of each vertex
``west_ptr_out``      out     190   node and owner of 10 vertices, by phase
``west_cross_in``     in      71    absorb flags, or pushed flips
``west_push_in``      in      1     ``west_cross_in`` holds pushed flips
``west_ptr_in``       in      190   node and owner of 10 west vertices
``west_token_in``     in      7     valid and vertex of an arriving token
``west_token_out``    out     8     valid and forward edge of a leaving
                                    token
``east_grown_in``     in      320   the east neighbour's grown values
``east_speed_in``     in      80    its speeds
``east_ptr_in``       in      190   its node and owner pointers, by phase
``east_cross_out``    out     71    absorb flags for the east vertices
``east_push_out``     out     1     ``east_cross_out`` holds pushed flips
``east_ptr_out``      out     190   this tile's node and owner pointers
``east_token_out``    out     7     valid and east vertex of a token
``east_token_in``     in      8     valid and forward edge of a token
===================== ======= ===== ========================================

Grown values and speeds come straight from the vertex registers. Node and
owner pointers are sent a quarter of the vertices at a time (ten at 9 by
9, six at 7 by 7), group ``p`` in phase ``p`` of a free-running 2-bit
counter that the core reset clears in every tile alike. The sender
registers each group one cycle ahead of its phase, and the receiver keeps
a shadow copy. The shadows are therefore current 8 cycles after the tile
registers the ``OP_GROW`` whose absorptions moved them, before the next
iteration's check at cycle 12. After any other command that moves node
pointers, the controller issues its next ``OP_GROW`` no earlier than
``POINTER_SETTLE_CYCLES`` (6) cycles later. The widths in the table are
those of the 9 by 9 patch and follow ``NUM_VERTICES`` and
``NUM_CROSS_EDGES``.
