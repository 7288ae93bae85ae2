Top port budgets and constraints
================================

The top is constrained in two modes, ``func`` and ``shift``, each with
its own constraints file. A port's budget is the time that the world
outside takes of the clock cycle: the input delay before the port, or the
output delay after it. Budgets count from the mean clock arrival at the
top's registers, so the clock tree does not move them. Times are in ps and
loads in fF in the constraints files.

Functional mode
---------------

``core_clk`` runs at 1.0 ns and ``ring_clk`` at 20 ns. ``scan_en`` and
``test_mode`` are held at 0.

=================================== ======= ========== ========== ==========
Ports                               Clock   Direction  Budget     Source
=================================== ======= ========== ========== ==========
``syn_valid``, ``syn_data``         core    in         450 ps     specified
``corr_ready``                      core    in         450 ps     derived
``corr_valid``, ``corr_data``       core    out        400 ps     specified
``syn_ready``                       core    out        400 ps     derived
``ring_in``, ``ring_shift``,        ring    in         10 ns      specified
``ring_apply``, ``ring_capture``
``ring_out``, ``ring_ready``,       ring    out        10 ns      specified
``ring_done``
``scan_in``, ``core_clk`` chains    core    in         200 ps     derived
``scan_out``, ``core_clk`` chains   core    out        200 ps     derived
``scan_in``, ``ring_clk`` chains    ring    in         10 ns      derived
``scan_out``, ``ring_clk`` chains   ring    out        10 ns      derived
=================================== ======= ========== ========== ==========

The two ready signals are the reverse direction of their streams. The
syndrome sender samples ``syn_ready`` in the same kind of register, at the
same distance, as the Pauli-frame tracker samples ``corr_valid``, so it
gets the same 400 ps. The tracker drives ``corr_ready`` as the sender
drives ``syn_valid``, so it gets the same 450 ps. The top then has
1000 - 400 = 600 ps for its own part of an output path and 550 ps for an
input path, less 30 ps of uncertainty and 5% of variation.

The scan ports carry no data in this mode, but the tile's timing view
still times the scan inputs and outputs of its chains, so their paths need
a bound. A chain of ``u_tile0`` leaves on the east edge, some 450 um away,
and at placement that path takes about 400 ps of buffered wire after the
tile's own 200 ps. The ``core_clk`` chains therefore get 200 ps outside,
which leaves 800 ps for the crossing, where the 400 ps of the correction
outputs would leave too little. The ``ring_clk`` chains (4, 9, 14
and so on up to 44) take the ring ports' 10 ns.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries
2 fF. The minimum delay is 0 at every port, which keeps the hold check at
the port boundary.

Shift mode
----------

Both clocks run at 10 ns. ``scan_en`` and ``test_mode`` are held at 1, so
the reset synchronizers are bypassed and the raw resets reach the logic
directly. The tester holds the functional inputs still, but every port is
still timed.

============================================= ======= ========== ========
Ports                                         Clock   Direction  Budget
============================================= ======= ========== ========
``syn_*`` and ``corr_*`` inputs,              core    in         4 ns
``core_rst_n``, core scan inputs
``syn_ready``, ``corr_valid``, ``corr_data``, core    out        4 ns
core scan outputs
``ring_*`` inputs, ``ring_rst_n``,            ring    in         4 ns
ring scan inputs
``ring_*`` outputs, ring scan outputs         ring    out        4 ns
============================================= ======= ========== ========

The tester takes 4 ns of each 10 ns cycle on each side, leaving 6 ns for
the top. The longest shift path at the top runs from a scan input on the
west edge to the far end of the die, about 450 um, which takes under 1 ns
when buffered at the slow corner. A 10 ns ring budget, as in mode
``func``, would leave no time at all.

Resets and crossings
--------------------

In mode ``func`` each reset is asynchronous to both clocks and reaches
only the first stage of its ``qdec_reset_sync``. Every path from a reset
port is bounded to 1 ns, one core period, and has no hold check. The
timer still sees the synchronizer's test bypass, which ``test_mode`` holds
off, so the raw ring reset has a path to ``ring_ready``. That path gets
the same 1 ns inside the top on top of the port's 10 ns budget, 11 ns in
all, because a 1 ns bound would leave it 9 ns short of the output's own
budget. In mode ``shift`` the resets drive the logic through the bypass
and are timed as ordinary inputs with the budgets above.

Three signals cross between the clocks at the top, each into a
three-stage synchronizer:

================ ============ ============ ==================================
Signal           From         To           First stage
================ ============ ============ ==================================
``apply_req``    ring         core         ``u_apply_req_sync``
``apply_ack``    core         ring         ``u_ring_ctrl.u_ack_sync``
``ring_frozen``  ring         core         inside each tile
================ ============ ============ ==================================

Each crossing is bounded to 1 ns without clock latency and has no hold
check, in both modes. The bound on ``ring_frozen`` keeps the eight tiles'
synchronizers within one core cycle of each other, far inside the ring
cycle for which the frozen flag is held after the request falls. The tiles
also read ``ring_frozen`` in the ring domain, so its bound runs from the
frozen flag's register to ``core_clk`` checks only, and its ``ring_clk``
paths keep their hold check. No clock
groups or whole-clock false paths are used, so every other path between
the clocks stays timed and shows up if one is ever added.

Layout constraints
------------------

The layout stages read ``constraints/qdec_top.flow.sdc``, which sources the
functional file and changes it in four ways, so that repair sees every
path that sign-off times in either mode. Sign-off reads the two mode files
alone.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``scan_en`` and ``test_mode`` are left free, with a zero delay on
       ``core_clk``
     - The shift paths and the reset bypasses get hold repair.
   * - ``scan_en`` gets ten core cycles for setup to ``core_clk`` and
       ``ring_clk`` registers, counted at the launch
     - ``scan_en`` is steady over a 10 ns shift cycle. Without the bound
       the tiles' ring scan flops would get the 1 ns between the nearest
       core and ring edges.
   * - ``syn_data[63:49]`` are delayed on ``core_clk`` alone
     - These bits drive nothing, and would otherwise read as untimed ends
       once the tree is built.
   * - ``ring_rst_n`` gets a minimum delay of -20 ps
     - The flat timing of both levels counts its budget from the mean over
       the tiles' ring registers as well, which lies some 9 ps ahead of the
       top's own.
