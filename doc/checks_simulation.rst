Scan and reset checks in simulation
===================================

Two of the project's own checks run in the four-state simulator on top of
sign-off. The scan shift check proves that every scan chain of the routed
tile and top shifts, with the length that the layout gave it. The reset
check proves that no control output of the top or the tile is unknown once
the minimum reset has ended, starting from a state in which every register
is unknown.

Both run from the project root, write under ``build/checks`` and exit
non-zero on any failure::

    make scan-shift
    make x-reset
    make checks-selftest

``scan-shift`` and ``x-reset`` rerun a level only when a file that it reads
has changed, and they keep each report beside a ``.pass`` file that exists
only after a clean run. ``checks-selftest`` runs every time. ``THREADS``
sets the simulator's threads, as for the other targets. Both levels of both
checks take about a minute together.

Scan shift
----------

``scripts/scan_shift.py`` reads the routed netlist (``build/tile/final.v``,
and for the top ``build/top/final.v`` with the tile's netlist under each
``u_tileN``). It follows every chain backwards from ``scan_out[k]`` through
buffers, inverters and the SI pins of the scan flops to ``scan_in[k]``, so
the length and the polarity of each chain come from the netlist itself. The
ASAP7 scan flop has only an inverted output, so a chain of odd length
inverts unless the layout added an inverter. The tracer also checks these
structural rules:

* every scan flop of the level is on exactly one chain,
* every flop of a chain is clocked from the same clock port, which the
  report names (``core_clk`` is expected for chains 0 to 3 of a tile and 40
  to 43 of the top, ``ring_clk`` for chain 4 of a tile and 44 of the top),
* the SE pin of every scan flop and clock gate comes from ``scan_en``
  without inversion, and each tile instance takes the top's ``scan_en``
  and ``test_mode``.

The bench ``tb/scan/scan_shift_tb.sv`` then holds ``test_mode`` and
``scan_en`` at 1, the resets inactive and every other input at 0, and
clocks ``core_clk`` and ``ring_clk`` together at the 10 ns shift period.
All chains shift at once. The pattern on each ``scan_in`` has four blocks,
each as long as the longest chain plus 16 cycles:

#. pseudo-random bits,
#. all zeros,
#. all ones,
#. pseudo-random bits again, which shift the ones out.

A chain passes when, from cycle ``L`` on (its traced length), every bit at
its ``scan_out`` is known and equals the bit shifted in ``L`` cycles earlier,
complemented where the chain inverts. The script also finds the delay at
which the output matches the input without using the traced length, and it
must equal ``L``. The first ``L`` cycles are not judged, because they show
the unknown state that the chain held at the start.

=========== =============================================================
Column      Meaning
=========== =============================================================
``length``  scan flops on the chain, from the netlist
``inv``     1 where ``scan_out`` carries the complement of ``scan_in``
``clock``   clock port that reaches every flop of the chain
``seen``    delay measured in simulation
``X``       unknown bits at ``scan_out`` after the first ``length`` cycles
``wrong``   known bits that differ from the expected ones
=========== =============================================================

The cell models are the PDK's Verilog models of ASAP7, read at run time
from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The PDK ships them for
the RVT cells only, so the script writes a copy for the ``_L`` and ``_SL``
names of the cells that the netlist uses into the run folder. The copy has
no timing section, and the pins drive the function directly, because the
function otherwise reads copies of the pins that only the timing checks
drive. Nothing of the PDK is kept in the repository. The SRAMs and the
monitor use the project's models in ``tb/models``.

Reset from an unknown state
---------------------------

``scripts/x_reset.py`` runs ``tb/xreset/x_reset_top_tb.sv`` or
``tb/xreset/x_reset_tile_tb.sv`` without any initial value, so every
register and SRAM word starts unknown. The core clock runs at 1 ns and the
ring clock at 20 ns, offset by 0.3 ns. The bench holds both resets low for
100 ns, which is the minimum length of the Interface chapter (section
Resets), with every other input at a known value, and then releases them.
From the release on, it samples each output in the middle of every core
cycle for 3 us (``--run-ns``). At the top it also sends one stream of eight
empty rounds with the last-round flag on the eighth, and it applies the
weights once, so that correction words and ``ring_done`` are seen. The tile bench
masks the forward edges, loads every vertex as a defect, clears and grows
the vertices until their edges conflict, so that reduction records are
offered.

``make x-reset`` runs both benches on the RTL and on the routed netlists.

============================= ===== ================================== ===========
Output                        Level Checked                            Kind
============================= ===== ================================== ===========
``syn_ready``                 top   every cycle                        control
``corr_valid``                top   every cycle                        control
``ring_ready``                top   every cycle                        control
``ring_done``                 top   every cycle                        control
``corr_data``                 top   while ``corr_valid`` is 1          data
``ring_out``                  top   every cycle                        reported only
``rd_kind``                   tile  every cycle                        control
``rd_absorb``, ``rd_busy``    tile  every cycle                        control
``east_push_out``             tile  every cycle                        control
token valid bits              tile  every cycle (``east_token_out``    control
                                    and ``west_token_out``, top bit)
``rd_node_*``, ``rd_vert_*``, tile  while ``rd_kind`` is not           data
``rd_edge``                         ``KIND_NONE``
token vertex and edge         tile  while the token's valid bit is 1   data
``rd_step``, ``rd_data``,     tile  every cycle                        reported only
``ring_out``
============================= ===== ================================== ===========

Any unknown bit on a control output, or on a data output while its valid is
1, fails the run, and so do a simulator error, a missing report line, a
run that does not reach its end and a time-out. ``ring_out`` is unknown
until the ring has been shifted, because the ring stages have no reset, so
it is reported but not judged. The report gives, for each output, the
number of samples, the number of unknown samples and the time of the first
one. ``corr_valid`` at the top and ``rd_kind`` at the tile must offer data at
least once, or the run fails, because the data would then go unchecked.
The tile bench places no trace token, so its token fields are marked as not
seen.

Self-test
---------

``make checks-selftest`` shows that both checks catch a fault, and it
passes only if each of them fails on its bad input:

* ``scan_shift.py --self-test`` copies the tile's netlist into the run
  folder and moves the SI pin of the middle flop of chain 0 to that flop's
  D net. It expects the simulation to show errors on chain 0 and no other
  chain to fail in simulation.
* ``x_reset.py --self-test`` copies the RTL into the run folder and removes
  the reset of ``done_q`` in ``qdec_ring_ctrl``. It expects ``ring_done`` to
  be unknown at the top.

A self-test whose simulation does not finish counts as a miss, so a broken
tool cannot make it pass.

Options
-------

Both scripts take ``--out DIR`` for their run folder, ``--sim-run CMD`` for
the command that runs a file list and a top (``SIM_RUN`` from the tool
layer) and ``--model FILE`` for every package and model source, and both
stop the simulator after ``--timeout`` seconds (600 unless given).
``scan_shift.py`` also takes ``--seed``, ``--margin``, ``--chains`` and
``--break-chain``. ``x_reset.py`` takes ``--level top`` or ``--level tile``,
``--rtl`` for the RTL file list and ``--netlist`` (with ``--tile-netlist`` at
the top) for a netlist run.
