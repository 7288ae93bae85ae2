R06: the tile's whole sign-off in the release build
===================================================

``make signoff THREADS=8`` ran on a clean checkout of commit 902c222 (the
release commit, with an empty build folder). It synthesized and laid out
the tile at eight threads, wrote its views, and signed it off with
``signoff run signoff/qdec_tile.toml --record``, which renewed
``runs/signoff.csv`` with the two power window figures and the windowed
power. The layout is the same as in R05 (40,145 placed cells, the same
slack), since the tile's RTL and flow did not change; the bench, the power
window and the mutant cases did. The run passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   13 of 13 items passed, 145 s
    PASS  corners      11 of 11 items passed, 146 s
    PASS  slack        30 of 30 items passed, 146 s
    PASS  lvs          7 of 7 items passed, 165 s
    PASS  rtl          6 of 6 items passed, 257 s
    PASS  bench        15 of 15 items passed, 475 s
    PASS  routing      6 of 6 items passed, 604 s
    PASS  macros       7 of 7 items passed, 604 s
    PASS  exceptions   3 of 3 items passed, 678 s
    PASS  constrained  19 of 19 items passed, 678 s
    PASS  clocks       16 of 16 items passed, 678 s
    PASS  sdc          21 of 21 items passed, 680 s
    PASS  crossings    4 of 4 items passed, 807 s
    PASS  coverage     3 of 3 items passed, 935 s
    PASS  drc          3 of 3 items passed, 971 s
    PASS  gatesim      22 of 22 items passed, 1014 s
    PASS  power        4 of 4 items passed, 1086 s
    PASS  ir           2 of 2 items passed, 1144 s
    PASS  mutants      2 of 2 items passed, 1154 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The
release run of the same build compares it (record V01).

Slack by mode and corner (ps; hold at the fast corner is the binding one):

====== ====== ========= ========= =========
Mode   Check  SS        TT        FF
====== ====== ========= ========= =========
func   setup  +28.1     +142.0    +204.3
func   hold   +27.5     +16.6     +9.3
shift  setup  +4,150.5  +4,242.1  +4,287.6
shift  hold   +27.5     +16.6     +9.3
====== ====== ========= ========= =========

============================ ============== ==============
Figure                       R05            R06
============================ ============== ==============
Power, TT                    7.02 mW        7.12 mW
Power window                 0 to 2,209 ns  209 to 609 ns
IR drop VDD / VSS, 1x        0.152% / 0.245% 0.152% / 0.246%
Mutants, all and control     27/30, 19/20   28/30, 20/20
Coverage, lines and branches 99.6%, 98.8%   99.6%, 98.8%
Bench simulation             65.6 s         37.5 s
============================ ============== ==============

The power over the peak window is within 1.5% of the average over the
whole short run, because clock and sequential power, which every cycle
draws, make up 88% of it. The bench time of R06 was taken with no other
run on the machine, beside the run's own parallel checks. The figure of
R05 came from a machine loaded by other runs. Nothing failed and
nothing was skipped beyond the checks that do not apply.
