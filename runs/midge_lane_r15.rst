.. ============================================================================
.. midge_lane_r15.rst  Release 1.5 tile, laid out from the patched RTL
.. ============================================================================

=====================
Release 1.5 tile
=====================

1 Run
=====

The tile of release 1.5 is the copy of the sources that ``make eco-src``
writes in build/eco4/src (release 1.1 with the patches of eco/eco1 to
eco/eco4), synthesized with the tile's frozen settings and laid out by the
tile's own stages (``make eco-lane-views``, flow/eco/eco.mk) at 6
threads, with no setting on the command line, as a fresh clone builds it.
The model sweeps of the record Lanes leaving a false zero, and LMS at
moment 0 ran beside it.

Synthesis gives 36,732 cells and 4,547.4 um2, against 36,680 cells and
4,545.7 um2 for release 1.4, with eight flip-flops more (2,868): the flag
of the eye monitor window's last 64 cycles and the seven-bit count of
refused LMS steps in a row. The routed repair ran its three rounds.

.. code-block:: text

   ECO first route: 0 router violations
   ECO round 1: setup -12.4 ps, hold 7.2 ps, slew misses 0, capacitance misses 0
   ECO round 1: 12 cells added, 15 new or resized
   ECO round 2: setup -51.1 ps, hold 10.0 ps, slew misses 119, capacitance misses 0
   ECO round 2: 7 cells added, 17 new or resized
   ECO round 3: setup -9.2 ps, hold 10.0 ps, slew misses 0, capacitance misses 0
   ECO round 3: 1 cells added, 14 new or resized
   ECO final: setup -10.4 ps, hold 10.0 ps, slew misses 0, capacitance misses 0

As in releases 1.3 and 1.4, round 1's repair left buffers of many loads on
scan enables, whose slews round 2 read and repaired, and the last round
left the routed tile short of setup, here by 10.4 ps.

2 Threshold swap
================

The stage after routing, ``make eco-lane-vt`` (flow/eco/vt_swap.tcl,
settings in flow/eco/vt.mk), swapped four cells of the worst paths to the
SL flavour of the same footprint, which moves no wire.

.. code-block:: text

   VT start: setup -10.4 ps at the slow corner
   VT swap _40553_ AO221x1_ASAP7_75t_R -> AO221x1_ASAP7_75t_SL, setup now -0.8 ps
   VT swap _45620_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL, setup now 0.4 ps
   VT swap _45666_ OR2x2_ASAP7_75t_R -> OR2x2_ASAP7_75t_SL, setup now 0.4 ps
   VT swap _40638_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL, setup now 5.4 ps
   VT final: 4 cells swapped, setup 5.4 ps, hold 10.0 ps, slew misses 0

The sign-off's slack check on the final database reads +8.3 ps, on the
path from an LMS tap accumulator (``lms.accumulator_word[13]``) through
the FFE products to ``ffe.sum_word[260]``.

3 Sign-off
==========

``make eco-signoff-checks`` with the tile's checks listed ran the sign-off
command with signoff/midge_lane_eco4.toml and the own checks. The first
sign-off run read ERROR on its rebuilt check, since the views had not been
committed under views/eco4 yet. After ``make eco-views-commit`` the
sign-off and the IR check ran again.

.. code-block:: text

   FAIL  signoff_midge_lane      533 s  SIGNOFF FAIL midge_lane_eco4 (not signed off): 27 passed; failed: rebuilt; ...
   pass  scan_midge_lane          35 s  SCAN PASS tile: 4 chains, 2868 of 2868 scan flip-flops traced
   pass  floorplan_midge_lane      1 s  FLOORPLAN PASS
   pass  clocks_midge_lane        17 s  CLOCKS PASS midge_lane
   pass  ir_midge_lane             5 s  IR PASS midge_lane

   pass  signoff_midge_lane      538 s  SIGNOFF PASS midge_lane_eco4: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   pass  ir_midge_lane             5 s  IR PASS midge_lane

   pass  utilization            58.78% of the core, target 58% within 1 point
   pass slvt_share             10.8% of 36924 cells (at most 25%)
   pass clock_insertion        2868 registers, 233.5 to 266.9 ps (at most 350)
   pass midge_lane VDD: 0.431% at 1.25 x peak (at most 0.75%), 3.02 mV at (32.9, 0.8)
   pass midge_lane VSS: 0.386% at 1.25 x peak (at most 0.75%), 2.70 mV at (32.9, 1.1)

The abstract (LEF) written from the new layout is byte-equal to release
1.4's and 1.1's, so the top places it unchanged. The Liberty views differ.

=========================================  ============  ============  ============
Figure                                     Release 1.1   Release 1.4   Release 1.5
=========================================  ============  ============  ============
Flip-flops                                 2,828         2,860         2,868
Cells, synthesis                           37,255        36,680        36,732
Placed cells (sign-off)                    37,108        36,692        36,924
Cell area (sign-off)                       4,870.06 um2  4,837.91 um2  4,853.84 um2
Utilization (sign-off)                     58.98%        58.59%        58.78%
Setup, SS                                  +8.9 ps       +13.6 ps      +8.3 ps
Hold, FF                                   +7.9 ps       +10.1 ps      +10.0 ps
Worst slew, SS                             253.6 ps      280.9 ps      247.0 ps
Power at the workload, TT                  18.67 mW      19.50 mW      19.27 mW
Static drop at peak (sign-off ir)          0.32%         0.36%         0.35%
SLVT share (own check)                     13.1%         13.5%         10.8%
Coverage, lines and branches               99.0%, 98.5%  99.2%, 98.7%  99.2%, 98.7%
Mutants, all and control                   29/30, 20/20  28/30, 20/20  29/30, 20/20
=========================================  ============  ============  ============

The surviving mutant inverts bit 2 of the eye monitor's stored count,
which cannot change any output (record Eye monitor at slicer levels off
the eye, section 4).

4 Picture
=========

``make eco-lane-picture`` marks the eye monitor, the loop filter and the
LMS hold counter, which placement gathered in the north-west corner beside
the loop, as in release 1.4 (runs/midge_lane_r15.png). The refusal count
sits in ``midge_lms`` and is not marked.
