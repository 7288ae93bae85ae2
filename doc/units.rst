Units and their interfaces
==========================

This chapter lists the RTL modules, one per file, and the signals between
the top's units. Port lists of ``qdec_top`` and ``qdec_tile`` are in the
interface chapter.

Modules
-------

================================ =========================================
Module                           Content
================================ =========================================
``qdec_pkg``                     sizes, encodings, operations
``qdec_graph_pkg``               generated edge and vertex tables
``qdec_top``                     top level
``qdec_reset_sync``              reset synchronizer, 3 stages
``qdec_sync``                    bit synchronizer, 3 stages
``qdec_clock_gate``              wrapper of the kit's ICG cell
``qdec_sram_256x64``             wrapper of ``fakeram_256x64``
``qdec_sram_128x64``             wrapper of ``fakeram7_128x64``
``qdec_sram_256x128``            wrapper of ``fakeram_256x128``
``qdec_ingress``                 ``syn_*``, defect forming, history FIFO
``qdec_loader``                  reads rounds from the history FIFO
``qdec_controller``              window and blossom controller
``qdec_blossom_table``           128x64 table and the cycle-link store
``qdec_spine_bcast``             broadcast repeaters, one per spine half
``qdec_reduce``                  half-spine and root reduction
``qdec_committer``               flips FIFO and the ``corr_*`` port
``qdec_ring_ctrl``               ring domain control and apply handshake
``qdec_tile``                    hardened tile
``qdec_vertex``                  vertex element
``qdec_edge``                    edge element
``qdec_tile_node``               broadcast input and reduction output
``qdec_tile_link``               pointer phases, shadows, tokens
``qdec_ring_stage``              8-bit ring stage
``tile_monitor``                 black box (stub in RTL)
================================ =========================================

Clock and reset distribution
----------------------------

``core_rst_n`` and ``ring_rst_n`` enter ``qdec_reset_sync``. Its three
flip-flops sample the raw reset on every rising edge, so assertion and
release are both synchronous, and ``test_mode`` selects the raw input
instead. The synchronized resets are active low. In the top they reset
every unit of their domain and withdraw ``syn_ready``, ``corr_valid`` and
``ring_ready`` in the same cycle. They reach the tiles through one pipeline
register per spine half, so every tile sees a reset edge in the same cycle.

Core-domain interfaces
----------------------

Syndrome history (``qdec_ingress`` to ``qdec_loader``): a FIFO of 256
rounds in the 256x64 SRAM. Each entry holds the 40 defect bits in 39:0,
the round tag in 47:40, the last-round flag in bit 48 and the round's
defect count in 54:49.

``qdec_loader`` to ``qdec_controller``, a valid and ready pair:

================== ===== ======================================
Signal             Bits  Meaning
================== ===== ======================================
``round_valid``    1     a round is available
``round_ready``    1     the controller takes it
``round_defects``  40    defect bits of the round
``round_tag``      8     round tag
``round_last``     1     last round of its stream
``round_count``    6     defects in the round, 0 to 24
================== ===== ======================================

``qdec_controller`` to ``qdec_committer``, a valid and ready pair:
``commit_valid``, ``commit_ready`` and ``commit_word[127:0]``, one
correction word per committed round, in round order.

``qdec_controller`` to the spine: the ``bc_*`` fields of one command per
cycle, registered in the controller (cycle 0 of the iteration).
``qdec_spine_bcast`` registers them once per half (cycle 1), and the tile
registers them at its input (cycle 2).

The spine to ``qdec_controller``: the merged reduction record, the same
fields as ``rd_*``, registered in ``qdec_reduce`` at the half spine (cycle
7) and at the root (cycle 8). A command issued at cycle 0 is described by
the record at the root register at cycle 8.

Apply handshake between ``qdec_ring_ctrl`` and ``qdec_controller``:
``apply_req`` (ring domain, synchronized into the core domain by
``qdec_sync``) and ``apply_ack`` (core domain, synchronized into the ring
domain). ``ring_frozen`` (ring domain) goes to every tile, which keeps its
own synchronizer of it.

Controller ports
----------------

``qdec_controller`` has these ports. ``cmd_*`` are registered outputs,
``red_*`` come from the root register of ``qdec_reduce``.

================== ===== ===== ==========================================
Port               Dir   Bits  Meaning
================== ===== ===== ==========================================
``clk``            in    1     ``core_clk``
``rst_n``          in    1     synchronized core reset
``round_*``        in          from ``qdec_loader`` (above)
``round_ready``    out   1
``commit_valid``   out   1     to ``qdec_committer``
``commit_word``    out   128
``commit_ready``   in    1
``cmd_valid``      out   1     command to the spine
``cmd_op``         out   4
``cmd_node``       out   10
``cmd_arg``        out   10
``cmd_value``      out   12
``cmd_addr``       out   11
``cmd_load``       out   40
``red_step``       in    12    merged reduction record
``red_kind``       in    2
``red_absorb``     in    1
``red_busy``       in    1
``red_node_a``     in    10
``red_node_b``     in    10
``red_vert_a``     in    9
``red_vert_b``     in    9
``red_edge``       in    11
``red_data``       in    32
``apply_req``      in    1     synchronized apply request
``apply_ack``      out   1     apply acknowledge, core domain
================== ===== ===== ==========================================

The record of a command issued on ``cmd_*`` in cycle ``t`` is on
``red_*`` in cycle ``t + 8`` (``CONTROL_RD_LATENCY``).

Weight apply handshake
----------------------

In the ring domain, ``ring_apply`` while ``ring_ready`` is 1 sets
``frozen`` and ``apply_req`` and clears ``ring_done``. While ``frozen`` is
1, ``ring_ready`` is 0 and the ring ignores ``ring_shift`` and
``ring_capture``. When the ring domain's synchronizer of ``apply_ack``
reads 1, ``apply_req`` falls and ``ring_done`` rises. ``frozen`` falls
once ``apply_req`` is 0 and that synchronizer reads 0. A ring reset clears
``apply_req`` and ``ring_done`` and sets ``frozen``, which then falls by
the same rule.

In the core domain, the controller decides nothing in advance. At each
slide boundary, in the cycle that would issue the apply, it reads its
synchronizer of ``apply_req``. Only if that reads 1 and ``apply_ack`` is 0
does it broadcast ``MISC_APPLY_WEIGHTS`` and then set ``apply_ack``.
``apply_ack`` falls when the synchronizer of ``apply_req`` reads 0, and a
core reset clears it. Each tile copies only while its own synchronizer of
``ring_frozen`` reads 1. ``frozen`` stays 1 for at least one ring cycle
after ``apply_req`` falls, which is far longer than the core-side
synchronizer and broadcast delays, so every tile copies the same set.
