Interface
=========

QDEC is seen from outside through two streams in the core clock domain,
the weight ring in the ring clock domain, and the scan ports. This chapter
gives every port and every rule that a user or a testbench can observe.

Top-level ports
---------------

================== ===== ===== ======== ==================================
Port               Dir   Bits  Clock    Meaning
================== ===== ===== ======== ==================================
``core_clk``       in    1              core clock, 1.0 GHz
``ring_clk``       in    1              ring clock, 50 MHz
``core_rst_n``     in    1     async    core reset, active low
``ring_rst_n``     in    1     async    ring reset, active low
``syn_valid``      in    1     core     a syndrome beat is offered
``syn_ready``      out   1     core     the beat is taken
``syn_data``       in    64    core     syndrome beat
``corr_valid``     out   1     core     a correction word is offered
``corr_ready``     in    1     core     the word is taken
``corr_data``      out   128   core     correction word
``ring_in``        in    8     ring     ring input stage
``ring_shift``     in    1     ring     shift the ring by one stage
``ring_apply``     in    1     ring     apply the ring's weights
``ring_capture``   in    1     ring     load the monitor codes
``ring_out``       out   8     ring     ring output stage
``ring_ready``     out   1     ring     the ring accepts shift and capture
``ring_done``      out   1     ring     the last apply has completed
``scan_en``        in    1     either   scan shift enable
``test_mode``      in    1     static   test mode
``scan_in``        in    45    either   scan chain inputs
``scan_out``       out   45    either   scan chain outputs
================== ===== ===== ======== ==================================

Scan chains 0 to 39 belong to the tiles (tile ``t`` has chains ``5t`` to
``5t+4``, the last of them on ``ring_clk``). Chains 40 to 43 are the top's
``core_clk`` chains and chain 44 its ``ring_clk`` chain. The lengths of the
top's chains differ from release to release, because release 1.2 added the
defect count's flip-flops and release 1.3 is a new layout. The integration
guide gives each chain's length and polarity in each release.

Syndrome beat
-------------

========== ==========================================================
Bits       Content
========== ==========================================================
39:0       raw stabilizer outcomes of one round, vertex ``i`` in bit
           ``i``
47:40      round tag
48         last round of the stream
63:49      reserved, ignored
========== ==========================================================

The ingress forms the defects of a round as the exclusive OR of its
outcomes with those of the previous round of the same stream. The first
round of a stream, after a reset or after a beat with the last-round flag,
is compared with all zeros.

Correction word
---------------

========== ==========================================================
Bits       Content
========== ==========================================================
80:0       data-qubit flips of one round, qubit ``row * PATCH_COLS + col`` in
           bit ``row * PATCH_COLS + col`` (bits above the patch read 0)
88:81      round tag of that round
89         last round of its stream
90         overflow: the slide ran out of blossom table entries
96:91      defect count of that round (0 in release 1.1.1)
127:97     0
========== ==========================================================

The defect count is the number of defects that the ingress formed for the
round, that is the ones among bits ``NUM_VERTICES-1:0`` of the exclusive
OR of the round's outcomes with those of the previous round (0 to 24 at 7
by 7, and up to 40 at 9 by 9). Outcome bits above the patch are never
counted. The first round of a stream is counted against all zeros, exactly
as its defects are formed. A flip that a slide pushes into a retained
round changes its defects in the window but not its count, which always
gives what arrived at the port. Overflow words and the last word of a
stream carry their counts too. A core reset empties the window and the
correction FIFO together with their counts.

The count is part of the design from release 1.2 on, and release 1.3 has
the function of release 1.2 in a new layout. In release 1.1.1 bits 96:91
read 0. Every other bit of every word and every other port behaves as in
1.1.1 in every cycle.

Tile ports
----------

================== ===== ===== ========================================
Port               Dir   Bits  Meaning
================== ===== ===== ========================================
``core_clk``       in    1     core clock
``ring_clk``       in    1     ring clock
``core_rst_n``     in    1     synchronized core reset
``ring_rst_n``     in    1     synchronized ring reset
``tile_id``        in    3     physical tile index, tied at the top
``bc_valid``       in    1     a command is present
``bc_op``          in    4     operation
``bc_node``        in    10    node operand
``bc_arg``         in    10    second operand
``bc_value``       in    12    value operand
``bc_addr``        in    11    ``{tile, vertex or edge}``
``bc_load``        in    40    defect flags for ``OP_LOAD``
``rd_*``                 97    reduction record (tile command chapter)
link ports                     tile command chapter
``ring_in``        in    8     ring stage input
``ring_out``       out   8     ring stage output
``ring_shift``     in    1     shift enable, ring domain
``ring_capture``   in    1     capture enable, ring domain
``ring_frozen``    in    1     frozen flag, ring domain
``scan_en``        in    1     scan shift enable
``test_mode``      in    1     test mode
``scan_in``        in    5     chains 0 to 3 on ``core_clk``, 4 on
                               ``ring_clk``
``scan_out``       out   5     chain outputs
================== ===== ===== ========================================

Streams
-------

Both streams transfer a word in each cycle in which valid and ready are
both 1 at a rising edge of ``core_clk``. Once ``corr_valid`` is 1, it and
``corr_data`` hold until the word is taken. ``syn_ready`` may fall and
rise at any time, and the sender may withdraw ``syn_valid``.

Correction words leave in round order, one for every round of every
stream, and the overflow bit is the only status that can be set besides
the last-round bit. The history takes up to 256 rounds that have not yet
been loaded into the window, plus two held in the loader's pipeline.
``syn_ready`` falls while it is full. The correction FIFO holds 256 words.
A slide that finds the FIFO full waits for ``corr_ready`` and holds the
window, so the history fills behind it. With ``corr_ready`` held at 0, the
block therefore takes up to 522 beats before ``syn_ready`` stays 0: 256
rounds whose words fill the FIFO, the 8 rounds of the held window and 258
in the history and the loader.

Weight ring
-----------

The ring has ``8 * (1 + NUM_EDGES)`` stages, 680 at 7 by 7. ``ring_out`` is
the last stage of ``u_tile7`` with no further register, so after a shift the
first value shifted in appears there after all the others. The stages of a
tile segment are its monitor stage first and then one per edge in edge
order, so a weight file lists the stages from the last of ``u_tile7`` to
the monitor stage of ``u_tile0``.

``ring_shift`` and ``ring_capture`` act only while ``ring_ready`` is 1. With
both in one cycle, every monitor stage loads its code and every edge stage
shifts. ``ring_apply`` while ``ring_ready`` is 1 starts an apply:
``ring_ready`` falls, the working weights change at the next slide boundary
of the core, and ``ring_done`` then rises and ``ring_ready`` returns. With
``ring_shift`` or ``ring_capture`` in the same cycle as ``ring_apply``, both
act, and the apply copies the ring as shifted in that cycle. A slide in
progress always finishes with the weights it started with.

While the decoder waits for rounds, every core cycle is a slide boundary.
An apply to an idle decoder sets ``ring_done`` at the fourth ring edge
after the edge that takes ``ring_apply``, so ``ring_done`` is 1 from the
fifth ring cycle after the cycle of the request, and ``ring_ready`` returns
four ring cycles after ``ring_done`` rises. Both counts hold with the
clocks at the rates of the port table, 1.0 GHz and 50 MHz, where the
core's side of the handshake takes a few core cycles, well within one ring
cycle.

Shared resources
----------------

=========================== ==================================================
Requests that meet          Outcome
=========================== ==================================================
ingress write and loader    the write goes first, the read waits one cycle;
read, history SRAM          no round is lost, reordered or read before its write
committer write and egress  the write goes first, the read waits one cycle;
read, correction SRAM       ``corr_data`` does not change while it waits
apply and a slide           the apply waits for the slide boundary; the slide
                            decodes with its old weights
apply and an idle decoder   applied at once, since every idle cycle is a
                            boundary
apply and the start of a    either order; the window decodes with one set
decode, within a few core
cycles
=========================== ==================================================

Resets
------

Each reset must be held low for at least 100 ns (five ring cycles). The
design itself needs three cycles of the reset's own clock, so 100 ns
leaves margin for every synchronizer on the other side of the apply
handshake.

Each reset input passes three synchronizer flip-flops that have no reset
of their own. The logic behind it enters reset at the third edge of its
clock after the input falls, and leaves reset at the third edge after the
input rises; that edge is where a reset ends. In the cycle in which the
synchronized reset asserts, ``syn_ready``, ``corr_valid`` and
``ring_ready`` are already 0, and ``ring_done`` is 0 one ring cycle later.
Before those edges the ports still act: a beat or word offered at the
first three edges after the input falls is taken, and ``ring_done`` can
still read 1 in the first ring cycle of the synchronized reset. At
power-up, with both resets low from time zero, the four outputs are
unknown until those edges, ``ring_done`` for up to four ring cycles
(80 ns). They stay 0 until the logic behind them leaves reset.

A beat offered in the first cycle after a core reset ends is taken as
usual. A ring reset sets the frozen flag, and ``ring_ready`` returns in the
third ring cycle after the ring logic leaves reset. A ``ring_shift``,
``ring_capture`` or ``ring_apply`` in the first two of those cycles is
ignored, as in every cycle in which ``ring_ready`` is 0.

=========================== ==================================================
Reset                       Effect
=========================== ==================================================
``core_rst_n`` alone        empties the window, the history and the correction
                            FIFO; words not yet taken are lost; the ingress
                            starts a new stream; every working weight returns
                            to 2; the ring keeps its stages and state
``ring_rst_n`` alone        sets the frozen flag, clears ``ring_done`` and any
                            pending request; the ring stages keep their
                            content; decoding goes on with the working weights
                            it has
both together               both of the above; the decoder starts empty with
                            default weights
=========================== ==================================================

An apply meets a reset in one of these ways. In every case all eight tiles
hold one weight set afterwards.

=============================== ==============================================
Reset during an apply           Outcome
=============================== ==============================================
ring reset before the core has  no tile copies, the old weights stay,
read the request                ``ring_done`` stays 0; apply again
ring reset after the copy       every tile holds the new weights, ``ring_done``
                                stays 0 after the reset
core reset before the copy      default weights; if the request is still up
                                when the core leaves reset, the apply completes
                                at its first boundary
core reset after the copy       default weights; ``ring_done`` may already be 1,
                                so you must apply again after any core reset
=============================== ==============================================
