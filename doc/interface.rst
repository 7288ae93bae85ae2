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
``core_clk`` chains and chain 44 its ``ring_clk`` chain.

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
127:91     0
========== ==========================================================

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
