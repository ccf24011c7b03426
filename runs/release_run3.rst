.. ============================================================================
.. release_run3.rst  Sign-off of release 1.1 from a clean checkout
.. ============================================================================

=====================================
Release run 3
=====================================

Release run 3 is ``make signoff`` on a fresh clone of commit d01953b with
an empty build folder and the locked files beside the clone, run as
``taskset -c 0-5 make signoff`` with the Makefile's default threads (6 for
the tile, 12 for the top on CPUs 3 to 14). It rebuilt the tile (tile run
8) and the top (top run 6) from RTL to their views, ran the sign-off
command on both levels and then the project's own checks.

1 Change under test
===================

Commit d01953b takes the top's clock tree and hold repair of the trial
skewh2m (record Hold buffers at their cause): the ADC input registers two
stages up each lane's delay chain, the north strip registers 31.5 ps ahead
of the tiles' registers, HB4xp67 for hold repair alone, and no hold repair
from scan_en and test_mode.

2 Build
=======

Every stage of the tile up to global routing read the input hashes of
release runs 1 and 2. The tile's route stage ran again, since the routed
repair script gained the optional hold cell list, which the tile does not
set. Tile run 8 repeats tile run 7: its LEF, Liberty views and netlist are
byte-equal to the committed ones, and its GDS and SPEF differ from release
run 2's only in the dates that their headers carry.

.. code-block:: text

   ECO round 1: setup 8.9 ps, hold 7.9 ps, slew misses 0, capacitance misses 0
   ECO final: setup 8.9 ps, hold 7.9 ps, slew misses 0, capacitance misses 0

The top's synthesis, floorplan and placement read the hashes of release
run 2. The tree stage printed the trial's lines, and the routed repair
took the trial's three rounds with the same figures.

.. code-block:: text

   ADC registers 2 stages early: -47.6 ps against the tiles, other south registers -0.8 ps
   North riser: offset -31.5 ps
   [INFO RSZ-0032] Inserted 1671 hold buffers.
   ECO first route: 0 router violations
   ECO round 1: setup 62.8 ps, hold -4.4 ps, slew misses 3, capacitance misses 0
   ECO round 1: 129 cells added, 129 new or resized
   ECO round 2: setup 56.8 ps, hold 9.8 ps, slew misses 130, capacitance misses 0
   ECO round 2: 9 cells added, 11 new or resized
   ECO round 3: setup 71.3 ps, hold 10.0 ps, slew misses 0, capacitance misses 0
   ECO final: setup 71.3 ps, hold 10.0 ps, slew misses 0, capacitance misses 0

The new top views differed from the committed ones in their Liberty
files, as the new tree and hold cells change the timing model, and their
LEF was equal. The Liberty files were committed (699a138) and pulled into
the clone before its sign-off checks began. The commits between d01953b
and 699a138 change the committed views, documents, records, the IR map
pictures and the hand-off script, none of which is a stage input.

3 Results
=========

The summary of the run is given below.

.. code-block:: text

   pass  signoff_midge_lane      823 s  SIGNOFF PASS midge_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   pass  signoff_midge          1064 s  SIGNOFF PASS midge: 30 passed; not applicable: frozen, antenna, faults, record
   pass  scan_midge_lane          51 s  SCAN PASS tile: 4 chains, 2828 of 2828 scan flip-flops traced
   pass  scan_midge              177 s  SCAN PASS top: 37 chains, 26685 of 26685 scan flip-flops traced
   pass  fourstate                 5 s  FOURSTATE PASS: control outputs known in 200 cycles after reset
   pass  flat_timing_midge       947 s  FLAT TIMING PASS
   pass  floorplan_midge_lane      2 s  FLOORPLAN PASS
   pass  floorplan_midge           1 s  FLOORPLAN PASS
   pass  clocks_midge_lane        25 s  CLOCKS PASS midge_lane
   pass  clocks_midge             22 s  CLOCKS PASS midge
   pass  ir_midge_lane             7 s  IR PASS midge_lane
   pass  ir_midge                  1 s  IR PASS midge
   pass  joined_ir               554 s  JOINED IR PASS

``make signoff`` ended with 13 passed, 0 failed, after 13,959 s.

The sign-off figures of the top against release run 2 are given below.

==============================  ============  ============
Figure                          Top run 5     Top run 6
==============================  ============  ============
Hold cells                      7,123         1,948
Placed cells (census)           25,996        20,829
Cell area                       3,359.6 um2   3,037.2 um2
Setup, func SS                  +110.8 ps     +77.0 ps
Hold, worst corner              +5.3 ps       +10.0 ps
Worst slew at SS                299.9 ps      289.0 ps
Port register skew, SS          20.4 ps       30.6 ps
Clock pin slew at TT            35.4 ps       45.3 ps
Static drop at peak             1.11%         1.05%
Power, whole block              164.07 mW     162.47 mW
Power, top's own                14.72 mW      13.13 mW
==============================  ============  ============

The top's own power is ``power_mw`` less ``macro_power_mw`` of the top's
sign-off power check, whose eight tiles count 149.35 mW in both runs.

4 Release bars
==============

``signoff run --release`` ran on both levels of this build, each with its
own output folder: the tile at commit d01953b, the top at 699a138.

.. code-block:: text

   SIGNOFF PASS midge_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS midge: 31 passed; not applicable: frozen, antenna, faults

5 Hand-off and own figures
==========================

``make handoff-check`` passed with 0 pin differences at both levels and
caught the moved clock pin. ``make handoff`` at 699a138 wrote both levels'
views and, for each mode and corner, the stand-alone constraints in 4 min
45 s. The mean clock_core arrival that they give at the top is 353.1 ps
(SS), 271.8 ps (TT) and 225.8 ps (FF) in the functional mode.

Flat timing of the whole block passed in all four sessions.

.. code-block:: text

   pass  func_slow   top func slow setup 8.9/0.0 hold 24.8/0.0 recovery 488.0
   pass  func_fast   top func fast setup 342.7/0.0 hold 7.9/0.0 recovery 663.5
   pass  shift_slow  top shift slow setup 525.4/0.0 hold 24.8/0.0
   pass  shift_fast  top shift fast setup 733.3/0.0 hold 7.9/0.0

The drop at 1.25 times peak reads VDD 1.23% and VSS 1.31% in the top
(VDD 1.31% and VSS 1.39% in release run 2), VDD 0.40% and VSS 0.37% in the
tile, and VDD 1.34% and VSS 1.09% on the joined grid. The SLVT share of
the top rose from 9.6% to 11.9% of its cells, since the cell count fell
while the SLVT cells stayed, and the top's clock insertion reads 356 to
474 ps at SS.

6 Not checked
=============

This run did not rebuild release 1.0. Its commit is unchanged, and its own
command (section Releases of the README) rebuilds it. The hold-cell count
of the trial's global route stage (146 hold-named BUFx2 against 89 printed
by the repair) was not traced. The top's hand-off constraints were
compared with the flow's slacks on release 1.0's layout at SS in the
functional mode only.
