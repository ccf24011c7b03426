.. ============================================================================
.. midge_lane_r13.rst  Release 1.3 tile, laid out from the patched RTL
.. ============================================================================

=====================
Release 1.3 tile
=====================

1 Run
=====

The tile of release 1.3 is the copy of the sources that ``make eco-src``
writes in build/eco2/src (release 1.1 with the patches of eco/eco1 and
eco/eco2), synthesized with the tile's frozen settings and laid out by the
tile's own stages (``make eco-lane-views``, flow/eco/eco.mk) at 6 threads.
It was run as ``taskset -c 0-5 make eco-lane-views ECO=eco2`` beside
release 1.1's top build. An earlier start with the first version of the
eye monitor (a window restarted while LMS is off, closed at 128) was
stopped at its routing step once the monitor was changed, so it judged
nothing but the clock-tree slack, which was close to release 1.1's at the
same stage (-131 and -144 ps against -157 ps).

Synthesis gives 36,185 cells and 4,494.1 um2, against 37,255 cells and
4,598.5 um2 for release 1.1. The routed repair needed its three rounds.

.. code-block:: text

   ECO first route: 0 router violations
   ECO round 1: setup -11.3 ps, hold 6.8 ps, slew misses 47, capacitance misses 0
   ECO round 1: 20 cells added, 25 new or resized
   ECO round 2: setup -81.0 ps, hold 9.9 ps, slew misses 83, capacitance misses 0
   ECO round 2: 6 cells added, 21 new or resized
   ECO round 3: setup 3.9 ps, hold 10.1 ps, slew misses 0, capacitance misses 0
   ECO final: setup 3.9 ps, hold 10.1 ps, slew misses 0, capacitance misses 0

The misses of round 1 are the scan enables of slicer and detector
registers. Round 1's repair split two placement buffer trees (one BUFx10
with 15 and 16 loads each) with a BUFx2 and a BUFx3 of 64 loads each, the
fanout bound of the routed repair, whose slews of 350 ps and setup misses
round 2 then read. Round 2's repair sized them up and round 3 is clean.

2 Sign-off
==========

``make eco-signoff-checks`` with the tile's checks listed ran the sign-off
command with signoff/midge_lane_eco2.toml and the own checks.

.. code-block:: text

   pass  signoff_midge_lane      517 s  SIGNOFF PASS midge_lane_eco2: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   pass  scan_midge_lane          38 s  SCAN PASS tile: 4 chains, 2861 of 2861 scan flip-flops traced
   pass  floorplan_midge_lane      1 s  FLOORPLAN PASS
   pass  clocks_midge_lane        15 s  CLOCKS PASS midge_lane
   pass  ir_midge_lane             4 s  IR PASS midge_lane

   pass  utilization            58.16% of the core, target 58% within 1 point
   pass slvt_share             10.1% of 36440 cells (at most 25%)
   pass clock_insertion        2861 registers, 229.6 to 267.3 ps (at most 350)
   pass midge_lane VDD: 0.414% at 1.25 x peak (at most 0.75%), 2.89 mV at (32.9, 1.4)
   pass midge_lane VSS: 0.374% at 1.25 x peak (at most 0.75%), 2.62 mV at (33.0, 1.1)

The abstract (LEF) written from the new layout is byte-equal to release
1.1's, so the top places it unchanged. The Liberty views differ.

=========================================  ============  ============
Figure                                     Release 1.1   Release 1.3
=========================================  ============  ============
Flip-flops                                 2,828         2,861
Placed cells (sign-off)                    37,108        36,440
Cell area (sign-off)                       4,870.06 um2  4,802.08 um2
Utilization (sign-off)                     58.98%        58.16%
Setup, SS                                  +8.9 ps       +3.9 ps
Hold, FF                                   +7.9 ps       +10.1 ps
Worst slew, SS                             253.6 ps      250.6 ps
Power at the workload, TT                  18.67 mW      19.24 mW
Static drop at peak (sign-off ir)          0.32%         0.33%
Coverage, lines and branches               99.0%, 98.5%  99.1%, 98.6%
Mutants, all and control                   29/30, 20/20  29/30, 20/20
=========================================  ============  ============

The surviving mutant sits in the slicer (an inverted bit of a level
comparison at position 13), as in release 1.1.

3 Picture
=========

``make eco-lane-picture`` marks the eye monitor, the loop filter and the
LMS hold counter, which placement gathered in the north-west corner beside
the loop (runs/midge_lane_r13.png).

4 A stage cache slip
====================

``make eco-lane-picture`` was first run without ``ECO=eco2`` on the command
line. The stage hashes take the command line's settings, so it found every
stage changed and ran synthesis, floorplan and global placement again
before it was stopped in detailed placement. Those stages rewrote their
results in place with the same inputs, and synthesis printed the same
cell area (4,494.124620 um2). The later results (placement, clock tree,
routing, GDS and views) were not touched, and the stamps of the first four
stages were set back to the hashes that the run had printed. A fresh clone
builds without the setting, so this concerns this build folder only. The
sign-off run of section 2 had started before the slip and read the
synthesis netlist while it was written again. ``signoff run
signoff/midge_lane_eco2.toml --release``, run afterwards on the settled
build, passed with the same figures.

.. code-block:: text

   SIGNOFF PASS midge_lane_eco2: 29 passed; not applicable: frozen, macros, antenna, levels, faults
