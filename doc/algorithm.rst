Primal phase and window control
===============================

The tiles run the dual phase: every node region grows, shrinks or stays by
the amount of each ``OP_GROW``, and the edge check reports the first event.
The controller runs the primal phase on top of it. It keeps alternating
trees of nodes, forms and expands blossoms, and matches nodes in pairs or to
the boundary, using only the merged reduction record, the read data, its
blossom table and its own registers. When no tree remains it traces every
match into flip bits, and the committed rounds' flips leave as correction
words. This chapter is the specification that ``qdec_controller`` follows.
The reference model in ``model/`` executes it command by command.

A node is a defect or a blossom. Every unmatched node is the root of a tree
and has the label plus. A plus node grows, a minus node shrinks and a
matched node that is in no tree stays. A minus node has exactly one child,
its match. The label of a node inside a blossom is inner.

Node records
------------

Each defect keeps its primal record in the two record words of its own
vertex. A record word is written as ``{bc_node, bc_arg, bc_value}``, so
every word holds a 10-bit, a 10-bit and a 12-bit field.

============ ======= ======================================================
Word, bits   Field   Meaning
============ ======= ======================================================
0, 31:22     mate    match (``NODE_BOUNDARY`` for the boundary,
                     ``NODE_NONE`` for a root), or the enclosing blossom
                     when the label is inner
0, 21:12     pos     tree parent of a minus node, or the next child in the
                     cycle of the enclosing blossom when inner
0, 11:10     label   ``2'b11`` plus, ``2'b01`` minus, ``2'b00`` matched,
                     ``2'b10`` inner
0, 9:1       tree    ``{tile, vertex}`` of the defect that was the root of
                     the node's tree, ``9'h1ff`` for the node itself
0, 0         --      written 0
1, 31:22     next    next defect in the tree list, ``10'h3fe`` at the end
                     of the list, ``10'h3ff`` when not listed
1, 20:12     hint    ``{tile, vertex}`` of a defect at dual 0 that the link
                     to the mate may pass through, ``9'h1ff`` for none
1, 21, 11:0  --      written 0
============ ======= ======================================================

``OP_CLEAR`` is always issued with ``bc_node = 10'h3ff``, ``bc_arg =
10'h3ff`` and ``bc_value = 12'hfff``, which is exactly the record of a
root: plus, no match, its own tree, not listed, no hint.

A blossom ``{1'b1, 2'b00, index}`` keeps a 64-bit entry in the 128x64
table.

======== ======= ===========================================================
Bits     Field   Meaning
======== ======= ===========================================================
63:62    label   as for a defect
61:52    mate    as for a defect
51:42    pos     as for a defect
41:33    tree    as for a defect; while tracing, the base defect
32:21    anchor  dual at the last label change, less the growth counter
                 for plus, plus it for minus, unchanged otherwise
20:11    first   first child of its cycle
10:2     hint    as for a defect
1:0      --      written 0
======== ======= ===========================================================

A blossom's dual is ``anchor + G`` while plus, ``anchor - G`` while minus
and ``anchor`` otherwise, all modulo 4096, where ``G`` is the growth
counter: the sum of every ``OP_GROW`` value since ``OP_CLEAR``. Every label
change of a blossom therefore rewrites its anchor.

Pointers in records are lazy. A mate or parent may name a node that has
since become inner, and the controller resolves it to the outermost node by
following inner labels upwards through the records (``outermost``).

The controller also holds these registers.

==================== =====================================================
Register             Content
==================== =====================================================
``growth``           12-bit growth counter ``G``
``list_head``        first defect of the tree list
``allocated``        one bit per table entry
``candidate``        valid bit, index and anchor of the expiry candidate:
                     the minus blossom of smallest dual, lowest index first
``rescan``           the candidate has left the minus set
``ready``            one bit per table entry, used while tracing
``defects``          one bit per vertex of the window, used while tracing
``oldest``, count    tile of window round 0 and rounds held
round tags           tag and last-round flag of each round held
``overflow``         the window was abandoned
``apply_ack``        weight apply acknowledge
==================== =====================================================

Decoding loop
-------------

A window is decoded from ``OP_CLEAR``, after which every defect is a plus
root. The loop makes each decision on the record of the last ``OP_GROW``:

1. If ``rd_absorb`` is 1, or the record is not settled (below), issue
   ``OP_GROW 0`` again.
2. Else if the record is a conflict, act on it (below), then ``OP_GROW 0``.
3. Else if the record is a zero, act on it, then ``OP_GROW 0``.
4. Else if the candidate's dual is 0, expand the candidate, then
   ``OP_GROW 0``.
5. Else take ``step = min(rd_step, candidate dual)``. If it is
   ``STEP_INFINITE`` the loop ends. Otherwise add ``step`` to ``G`` and
   issue ``OP_GROW step``.

A record is settled unless its ``OP_GROW`` had a nonzero value or was the
first ``OP_GROW 0`` after an action. Those are the grows that can release
vertices, and a released vertex keeps its old node in the neighbour tile's
shadow copy until the shadows settle. The record of such a grow can
therefore carry a conflict with a node that no longer holds the vertex, and
its absorption can miss a grower in the west tile. The next ``OP_GROW 0`` is
issued 10 cycles later, when the shadows are current, and its record is the
one the controller acts on.

After each action in steps 2 to 4, if the candidate left the minus set
during the action, the controller rescans the table: every allocated entry
with a minus label is compared, and the smallest dual wins, the lowest
index on a tie. A blossom that becomes minus during an action replaces the
candidate if its dual is smaller, or equal with a lower index.

Record priority
~~~~~~~~~~~~~~~

The controller requires the merged record to keep, from the lowest tile
that reports one, a conflict ahead of everything else, then a zero whose
``rd_node_a`` is a defect, then any other zero or link record. Each tile
still reports its own lowest conflict edge, else its lowest zero vertex.

The reason is a vertex at a triple point. When a minus region shrinks off a
vertex that two plus regions touch, the lower-indexed edge wins it, and the
other plus region then touches the minus node only through that vertex. The
conflict between the two plus regions is pending in the same record, and if
a zero in a lower tile hid it, an expansion could not find its parent link.
In the same way, a minus defect at dual 0 can stand between a blossom at
dual 0 and that blossom's parent, and its zero event must come first. With
this order an expansion is only decided when no conflict and no zero of a
defect is pending, and every tree link it looks for is then a single tight
edge.

Timing of commands
~~~~~~~~~~~~~~~~~~

An iteration takes 10 cycles: the command is issued at cycle 0, its record
is at the root register at cycle 8 (``CONTROL_RD_LATENCY``), the decision
is made at cycle 9 and the next command issues at cycle 10. A record word
is read with ``OP_READ_RECORD`` at cycle 0 and its data is on ``red_data``
at cycle 8; the two words of a record are read in consecutive cycles. The
controller issues an ``OP_GROW`` or ``OP_FIND_LINK`` no earlier than
``POINTER_SETTLE_CYCLES`` (6) cycles after the last ``OP_SET_NODE``,
``OP_SET_NODE_OWNER`` or ``OP_CLEAR``, and the same holds for an
``OP_SET_SPEED`` that gives grow. After ``OP_TRACE`` it issues nothing
until a record at cycle 8 or later shows ``red_busy`` 0. After
``MISC_PUSH_FLIPS`` it waits ``POINTER_SETTLE_CYCLES`` cycles. A table
entry is read in the cycle after its access.

Events
------

Conflict
~~~~~~~~

A conflict names a plus node A (``rd_node_a``) and a node B. The controller
reads both records and acts as follows.

=================================== =======================================
B                                   Action
=================================== =======================================
``NODE_BOUNDARY``                   augment A to the boundary
plus, same tree as A                form a blossom
plus, another tree                  augment A and B
matched to ``NODE_BOUNDARY``        augment A to B
matched to a node N                 grow the tree: B minus, N plus
=================================== =======================================

Growing a tree writes B as minus with parent A, mate N and A's tree, and N
as plus with mate B and the same tree. Both are inserted at the head of the
tree list if they are not listed. Then ``OP_SET_SPEED`` gives B shrink and
N grow.

Augmentation
~~~~~~~~~~~~

To augment A with partner P, the controller walks A's tree upwards. A
takes P as its mate and the label matched. If A had a tree parent M (the
outermost node of A's old mate), M is read, its own parent Q is resolved,
M takes Q as mate and the label matched, and the walk continues from Q with
partner M, until a root is reached. Every node on the walk gets
``OP_SET_SPEED`` stay. When B is plus the same walk runs from B with
partner A. When B was matched to the boundary, B only takes A as its mate.

The trees of A and B are then dissolved. The controller walks the tree
list from ``list_head``. A listed node whose label is plus or minus and
whose tree is another one is kept. A node of a dissolved tree gets the
label matched and ``OP_SET_SPEED`` stay, and is unlinked. Any other listed
node (matched or inner) is unlinked as well. Unlinking writes ``next``
``10'h3ff`` into the node and the following node into its predecessor or
``list_head``. The controller then reads every allocated table entry in
index order and does the same for blossoms of the dissolved trees. Roots
are never listed, because the augmenting walk always ends at them.

Blossom formation
~~~~~~~~~~~~~~~~~

For a conflict between A and B of one tree, the controller first counts
the depth of each: the number of parent steps to the root, where the parent
of a plus node is its mate and that of a minus node is its ``pos``. It then
allocates the lowest free table entry (see Overflow). It walks the deeper
side up to the depth of the other, then both sides in step until they meet
at the common ancestor L. Every node passed below L becomes inner with mate
the new blossom S, and receives ``OP_SET_NODE`` to S as soon as it is
written. A plus node first gets ``OP_SET_SPEED`` stay. Until the shadows
settle, a neighbour tile sees the renamed vertices under their old node, and
two growing vertices of one region would then look like two regions that
overlap. On A's side a node's cycle successor (``pos``) is its parent. On
B's side it is the node it was reached from, and B's successor is A. L gets
as successor the last node of B's side, or A when B is L itself. S is
written plus with L's mate, A's tree, dual 0 and first child L, L becomes
inner last, and ``OP_SET_SPEED`` gives S grow. No link is stored: a cycle
is kept only as the order of its children.

Zero event
~~~~~~~~~~

A zero on a defect D names a minus defect at dual 0. Its parent P and its
child C both touch D's vertex, so the controller forms the blossom
``P -> D -> C -> P`` with P as first child, the mate of P, and P's tree,
stopping P and C before their rename as in a blossom formation. The link
from C back to P runs through D's vertex, so D is written as the hint of
both P and C. A zero on a blossom means that blossom's dual is 0, and it
is expanded.

Expansion
~~~~~~~~~

A minus blossom S at dual 0 is replaced by its children. The controller
resolves its parent U and child V, finds ``OP_FIND_LINK(S, U)`` and
``OP_FIND_LINK(S, V)``, reads the owner of S's end of each with
``OP_READ_VERTEX`` word 1, and walks up from each owner to the child of S
that holds it: the entry child (towards U) and the base child (towards V).
The parity of the number of cycle steps from entry to base decides the
direction of the even path. When it is even the path runs from entry to
base along the cycle; when it is odd it runs from base to entry.

The controller then sends ``OP_SET_NODE_OWNER`` with ``bc_node = S``,
``bc_arg`` each defect below S and ``bc_value`` the child of S that holds
it, visiting the children in cycle order from the first and the defects
below a child blossom depth first. The path nodes get the labels minus,
plus, ..., minus in walk order, with the tree parent and mate that the
tree through U, the path and V gives them, S's tree, a listing, and
``OP_SET_SPEED`` shrink or grow. The remaining children are paired in
cycle order from the one after the path's end, each pair matched to each
other with ``OP_SET_SPEED`` stay. V takes the base child as mate, and the
entry is freed.

Tracing
-------

When the loop ends every top-level node is matched and stays. Tracing
turns the matching into flip bits.

1. The controller reads word 0 of every vertex of every tile with
   ``OP_READ_VERTEX`` and notes the defects.
2. It gives every defect and every allocated blossom ``OP_SET_SPEED``
   shrink, issues ``OP_GROW 0`` and gives them all stay again. This frees
   every vertex at grown 0 that is not a defect.
3. For every top-level defect in tile and vertex order, then every
   top-level blossom in index order, whose mate resolves to a node of
   higher identifier or to the boundary, it traces the pair (below).
4. While any ``ready`` bit is set, it opens the blossom of the lowest
   ready index (below).

Tracing a pair X, Y first finds a path between them.

* ``OP_FIND_LINK(X, Y)``. A link record gives the path.
* Otherwise X is given grow, ``OP_GROW 0`` lets it take a free vertex at
  grown 0 that touches both, X is given stay again, and
  ``OP_FIND_LINK(X, Y)`` is repeated. X's vertices at grown 0 are freed
  again (shrink, ``OP_GROW 0``, stay) once the pair has been traced.
* Otherwise, for the hint of X and then of Y, the hint's vertex is moved
  to the probe node ``10'h3fd`` with ``OP_SET_NODE_OWNER`` (the node from
  ``OP_READ_VERTEX`` word 1, the hint as owner), ``OP_FIND_LINK(X, probe)``
  and ``OP_FIND_LINK(probe, Y)`` are issued, and ``OP_SET_NODE`` moves the
  vertex back. Two link records that meet at the hint give a path of two
  edges.

The controller then toggles every edge of the path with
``MISC_FLIP_EDGE`` and issues ``OP_TRACE`` from each end that is not the
boundary, one at a time. For an end in a blossom it reads the end's owner,
writes it into the blossom's tree field as its base and sets its ``ready``
bit.

Opening a blossom S of base b restores the duals its children had when it
formed. S gets shrink, and ``OP_GROW`` steps of ``min(rd_step,
remaining)`` take its dual to 0, which frees every vertex that it absorbed
after forming. S gets stay, its vertices are given back to its children as
in an expansion, and the child that holds b is found. Every other child is
traced in pairs in cycle order from the one after it, and a base child that
is a blossom becomes ready with base b.

Window and slides
-----------------

Tile ``(oldest + i) mod 8`` holds window round ``i``. After a core reset
``oldest`` is 0 and the window is empty. Each round from the loader is
loaded with ``OP_LOAD`` into the next free tile. A decode starts once eight
rounds are held or a round carries the last-round flag, so the first decode
of a stream waits for eight rounds. A decode issues, in this order:

1. the weight apply, if due (below);
2. ``OP_LOAD`` with no defects into every tile after the last round, when
   the window holds the last round of its stream;
3. ``OP_CONFIG`` for all eight tiles: ``FWD_MASKED`` for the tile of the
   last round of a stream and every tile after it, ``FWD_OPEN`` for window
   round 7 otherwise, ``FWD_LINKED`` for the rest;
4. ``OP_CLEAR``, the decoding loop and tracing;
5. when the window does not hold the last round, ``MISC_PUSH_FLIPS`` on
   the tile of round 3, which carries the flips of chains that leave the
   committed rounds into the defect flags of round 4;
6. for each committed round in order, three ``OP_READ_CORRECTION``
   (``bc_value`` 0 to 2) and one correction word on ``commit_*``.

A slide commits rounds 0 to 3 and keeps rounds 4 to 7 as rounds 0 to 3 of
the next window, so ``oldest`` advances by 4 and the next four rounds are
loaded. A window that holds the last round commits all its rounds, and the
next stream starts with ``oldest`` 0.

The controller applies new weights only at a decode boundary. It reads its
synchronizer of ``apply_req`` in the cycle before step 1 of every decode
and in every cycle in which it waits for a round. If the request reads 1
and ``apply_ack`` is 0 it issues ``MISC_APPLY_WEIGHTS`` and sets
``apply_ack``, which falls when the request reads 0. A testbench that
applies weights before the first beat and waits for ``ring_done`` is
therefore certain that every decode uses them.

Overflow
--------

A window of the 7 by 7 patch has 192 vertices and so at most 192 defects,
and a forest of blossoms in which every blossom has at least three children
holds at most 95 blossoms over 192 defects, so the 128-entry table cannot
overflow. The fallback remains because the table is sized for windows of
up to 257 defects. If a
blossom must be formed and no entry is free, the controller sets
``overflow`` and leaves the loop without tracing, so every flip bit is 0.
The slide goes on as usual, and each of its correction words carries the
overflow bit with no flips. The defects of its committed rounds are left
uncorrected, and the retained rounds keep their own defects. The same
fallback is taken if a link that must exist is not found; the checks below
never saw that happen. For tests, the controller's ``BLOSSOM_LIMIT``
parameter (128) can reduce the number of usable entries.

Implementation
--------------

``qdec_controller`` is one state machine. The routines that several events
share (reading and writing a record, ``outermost``, the walk to a child,
an ``OP_GROW`` or ``OP_FIND_LINK`` with its record, a relabel, making a
node inner, freeing the vertices at grown 0, tracing a pair and giving a
blossom's vertices back to its children) are entered with a return state
on a four-deep stack. Every decision is made on registered data: the record
is captured from ``red_*`` in the cycle it arrives, and a relabel's offer
to the expiry candidate is compared in the cycle after. ``qdec_blossom_table``
holds the 128x64 SRAM behind ``qdec_sram_128x64`` and the ``allocated``
and ``ready`` masks with their lowest-bit finders, and a snapshot of the
allocated entries that a table scan clears one bit at a time. Synthesis of
the controller alone at the slow corner gives 13,121 cells and 2,610
registers, with a worst slack of 20 ps at 1.0 GHz on ideal wires. That
figure rests on the typical-only SRAM view and is an estimate.

Verification
------------

The reference model in ``model/`` executes this chapter command by command
on a model of the eight tiles. ``model/check_model.py`` decodes random
streams of 1 to 20 rounds at several edge error rates, and for every
window compares the total weight of the model's matched paths with a
minimum-weight perfect matching that networkx finds on the same window
(shortest paths from the same weights, each defect with its own copy of
the boundary and the open future boundary). It also checks that the flips
of every window end exactly on its defects, and that the corrections of
each stream, applied to its errors, leave no defect. Errors of the last
round of a stream are data errors only. Run it as ``python3
model/check_model.py --streams 400 --rates 0.002,0.01,0.03,0.06,0.1``; it
prints one line per batch and ``PASS`` or ``FAIL``.

With the order of the record priority above, a run of 2,000 streams (400
at each of the edge error rates 0.2%, 1%, 3%, 6% and 10%, half of them with
random weights from 2 to 254) gave 4,550 windows with no mismatch, no
window whose flips missed its defects and no stream left inconsistent. The
order itself was found by these checks. With the lowest tile kept first, 4
of 400 streams at 6% and 10% ended in an expansion that could not find its
parent link, and with conflicts alone kept first, 1 of 2,000 streams with
random weights still did.

The controller is checked against the model in ``tb/unit/controller_tb.sv``,
which runs ``qdec_controller`` with eight ``qdec_tile`` instances in a ring,
one broadcast register and a two-stage merge with the priority above. It
reads a case of ``tests/cases``, forms the defects from the raw beats,
loads a ``.ring`` file through the tiles' ring stages and applies it before
the first beat, and compares every correction word with the model's. Run
``tb/unit/run_controller_tests.sh``; it runs every case in the simulator
and in Verilator, the overflow case with a table limit of 1, and prints one
line per case and ``PASS`` or ``FAIL``. Every case gives exactly the
model's words. In the harness the worst slide of ``sustained``, from its
first load to its last word, takes 788 cycles, and that of ``workload``
38,599. The settled-record rule and the stop before a rename were found by
this harness, since the tiles' shadow copies are not part of the model.

``model/make_cases.py`` writes the vectors in ``tests/cases``.

=========================== ===============================================
Case                        Content
=========================== ===============================================
``directed_pair``           two neighbouring defects
``directed_boundary``       one defect beside the boundary
``directed_line``           a line of three defects whose middle one
                            shrinks to zero
``directed_triangle``       a blossom of three
``directed_far_boundary``   weights of 100, a dual past 255
``directed_large_pair``     weights of 128, a match at 256
``directed_absorb_chain``   regions that grow over three tiles
``directed_two_pairs``      two pairs of one round on weight-4 edges
``directed_open_future``    the open future boundary of the newest round
``directed_inner_pair``     a pair inside a blossom traced after it meets
                            the boundary
``directed_absorb_west``    a vertex absorbed by a later round
``directed_absorb_east``    a vertex absorbed from an earlier round
``directed_blossom``,       small random windows with a blossom, a zero
``directed_zero``,          event and an expansion
``directed_expand``
``sustained``               random errors at an edge error rate of 0.14%,
                            12 slides
``workload``                every other vertex a defect, 3 slides
``stream``                  streams of 1 to 12 rounds back to back
``ring``                    random weights through the ring
``overflow_limit1``         the overflow fallback, with ``BLOSSOM_LIMIT``
                            set to 1
=========================== ===============================================

Each case has ``NAME.syn`` (raw beats), ``NAME.corr`` (expected words),
``NAME.txt`` and, where its weights are not the default, ``NAME.ring``: one
stage value per line in shift order, the first line shifted in first, 85
lines per tile with the monitor stage as 00.
