.. ============================================================================
.. midge_lane_r14.rst  Release 1.4 tile, laid out from the patched RTL
.. ============================================================================

=====================
Release 1.4 tile
=====================

1 Run
=====

The tile of release 1.4 is the copy of the sources that ``make eco-src``
writes in build/eco3/src (release 1.1 with the patches of eco/eco1,
eco/eco2 and eco/eco3), synthesized with the tile's frozen settings and
laid out by the tile's own stages (``make eco-lane-views``, flow/eco/eco.mk)
at 6 threads, with no setting on the command line, as a fresh clone builds
it. The model sweeps of the record Eye monitor at slicer levels off the
eye ran beside it.

Synthesis gives 36,680 cells and 4,545.7 um2, against 36,185 cells and
4,494.1 um2 for release 1.3, with one flip-flop fewer (2,860). The eye
monitor itself shrinks; the rest of the difference is the mapping of an
unchanged netlist, which moves with any change of the input. The routed
repair ran its three rounds.

.. code-block:: text

   ECO first route: 0 router violations
   ECO round 1: setup -5.4 ps, hold 8.0 ps, slew misses 0, capacitance misses 0
   ECO round 1: 17 cells added, 20 new or resized
   ECO round 2: setup -59.7 ps, hold 10.0 ps, slew misses 183, capacitance misses 0
   ECO round 2: 6 cells added, 14 new or resized
   ECO round 3: setup -6.8 ps, hold 10.0 ps, slew misses 0, capacitance misses 0
   ECO round 3: -1 cells added, 14 new or resized
   ECO final: setup -2.2 ps, hold 10.1 ps, slew misses 0, capacitance misses 0

As in release 1.3, round 1's repair left buffers of 64 loads on scan
enables (of the loop's code history registers here), whose slews round 2
read and repaired. The last round left one endpoint 2.2 ps short, and
sign-off's slack check on that database read the same path at -2.165 ps:
SLICER_LEVEL's register through the slicer's thresholds to an LMS
gradient counter (``lms.count_word[16]``).

2 Threshold swap
================

A stage after routing, ``make eco-lane-vt`` (flow/eco/vt_swap.tcl, settings
in flow/eco/vt.mk), reads the routed tile with its wires extracted in a
session of their own and, while a setup endpoint at the slow corner lies
below 3 ps, swaps the cell of the worst path with the largest delay that
has an SL flavour of the same size to that flavour. The flavours share
their footprint and pins, so no wire moves and nothing is routed again;
the GDS is then written from the changed database.

.. code-block:: text

   VT start: setup -2.2 ps at the slow corner
   VT swap load_slew5339 BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_SL, setup now 13.6 ps
   VT final: 1 cells swapped, setup 13.6 ps, hold 10.1 ps, slew misses 0

The buffer drives 23 loads on the path, so its faster flavour gained
15.8 ps. The stage was first run on a copy of the routed database with
the same result, then as part of the flow.

3 Sign-off
==========

``make eco-signoff-checks`` with the tile's checks listed ran the sign-off
command with signoff/midge_lane_eco3.toml and the own checks.

.. code-block:: text

   pass  signoff_midge_lane      509 s  SIGNOFF PASS midge_lane_eco3: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   pass  scan_midge_lane          39 s  SCAN PASS tile: 4 chains, 2860 of 2860 scan flip-flops traced
   pass  floorplan_midge_lane      1 s  FLOORPLAN PASS
   pass  clocks_midge_lane        16 s  CLOCKS PASS midge_lane
   pass  ir_midge_lane             5 s  IR PASS midge_lane

   pass  utilization            58.59% of the core, target 58% within 1 point
   pass slvt_share             13.5% of 36692 cells (at most 25%)
   pass clock_insertion        2860 registers, 226.5 to 261.3 ps (at most 350)
   pass midge_lane VDD: 0.444% at 1.25 x peak (at most 0.75%), 3.11 mV at (54.6, 1.4)
   pass midge_lane VSS: 0.386% at 1.25 x peak (at most 0.75%), 2.71 mV at (54.1, 1.6)

``signoff run signoff/midge_lane_eco3.toml --release``, run afterwards,
passed with the same figures (SIGNOFF PASS, 29 passed).

The abstract (LEF) written from the new layout is byte-equal to release
1.1's and 1.3's, so the top places it unchanged. The Liberty views differ.

=========================================  ============  ============  ============
Figure                                     Release 1.1   Release 1.3   Release 1.4
=========================================  ============  ============  ============
Flip-flops                                 2,828         2,861         2,860
Cells, synthesis                           37,255        36,185        36,680
Placed cells (sign-off)                    37,108        36,440        36,692
Cell area (sign-off)                       4,870.06 um2  4,802.08 um2  4,837.91 um2
Utilization (sign-off)                     58.98%        58.16%        58.59%
Setup, SS                                  +8.9 ps       +3.9 ps       +13.6 ps
Hold, FF                                   +7.9 ps       +10.1 ps      +10.1 ps
Worst slew, SS                             253.6 ps      250.6 ps      280.9 ps
Power at the workload, TT                  18.67 mW      19.24 mW      19.50 mW
Static drop at peak (sign-off ir)          0.32%         0.33%         0.36%
SLVT share (own check)                     13.1%         10.1%         13.5%
Coverage, lines and branches               99.0%, 98.5%  99.1%, 98.6%  99.2%, 98.7%
Mutants, all and control                   29/30, 20/20  29/30, 20/20  28/30, 20/20
=========================================  ============  ============  ============

Of the two surviving mutants one is the slicer survivor of every release
(an inverted bit of a level comparison at position 13). The other inverts
bit 2 of the eye monitor's stored count, which cannot change any output:
the count then reads 4 after a clear and each increment only permutes it
within its block of eight, so bit 5 still sets at the 32nd sample near
zero (record Eye monitor at slicer levels off the eye, section 4).

4 Picture
=========

``make eco-lane-picture`` marks the eye monitor, the loop filter and the
LMS hold counter, which placement gathered in the north-west corner beside
the loop, as in release 1.3 (runs/midge_lane_r14.png).
