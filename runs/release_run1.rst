.. ============================================================================
.. release_run1.rst  First make signoff from a clean checkout
.. ============================================================================

=====================================
Release run 1
=====================================

Release run 1 is ``make signoff`` on a fresh clone of commit 347bcf7 with an
empty build folder, run as ``taskset -c 0-5 make signoff MIDGE_CORES=12
MIDGE_CPUS=3-14``. It rebuilt the tile (tile run 6) and the top (top run 4)
from RTL to their views, ran the sign-off command on both levels and then
the project's own checks. It took 12,893 s. The top's views that it wrote
were committed (00809fc, views only) and pulled into the clone before its
sign-off stage, so the top's rebuilt check compared like with like.

1 Change under test
===================

Flat timing of top run 3 missed func SS setup by 12.2 ps on scan_in[29]
and read up to 703 ps of slew at the tiles' scan-in hold buffers. The
tile's Liberty views had no slew limit, so the top's repair never saw the
slew of its long wires at the tile pins. From 347bcf7 each view carries
``default_max_transition`` of 320 ps, the smallest default of the cell
libraries of its corner. At placement the top's worst tile input pin then
read 280.7 ps. The first routed repair round found 33 slew misses on the
top and repaired them.

2 Results
=========

The summary of the run is given below.

.. code-block:: text

   pass  signoff_midge_lane      543 s  SIGNOFF PASS midge_lane: 27 passed
   FAIL  signoff_midge          1053 s  SIGNOFF FAIL midge (not signed off): 28 passed; failed: electrical
   pass  scan_midge_lane          40 s  SCAN PASS tile: 4 chains, 2828 of 2828 scan flip-flops traced
   pass  scan_midge              138 s  SCAN PASS top: 37 chains, 26685 of 26685 scan flip-flops traced
   pass  fourstate                 5 s  FOURSTATE PASS: control outputs known in 200 cycles after reset
   pass  flat_timing_midge       877 s  FLAT TIMING PASS
   pass  floorplan_midge_lane      1 s  FLOORPLAN PASS
   pass  floorplan_midge           2 s  FLOORPLAN PASS
   pass  clocks_midge_lane        27 s  CLOCKS PASS midge_lane
   pass  clocks_midge             18 s  CLOCKS PASS midge
   pass  ir_midge_lane             5 s  IR PASS midge_lane
   pass  ir_midge                  1 s  IR PASS midge
   pass  joined_ir               499 s  JOINED IR PASS

Tile run 6 repeats tile run 5 exactly (setup +8.9 ps, hold +7.9 ps, 37,108
placed cells, 58.98% utilization), and its views equal the committed ones.
The lock check had nothing to compare in the clone and was not applicable
there. Flat timing, by session:

.. code-block:: text

   pass  func_slow   top func slow setup 8.9/0.0 hold 15.3/0.0 recovery 481.2
   pass  func_fast   top func fast setup 323.8/0.0 hold 7.9/0.0 recovery 659.1
   pass  shift_slow  top shift slow setup 572.5/0.0 hold 15.3/0.0
   pass  shift_fast  top shift fast setup 757.1/0.0 hold 7.9/0.0

The figures of the two runs of the top are compared in the following table.

==============================  ============  ============
Figure                          Top run 3     Top run 4
==============================  ============  ============
Setup, func SS                  +76.8 ps      +106.6 ps
Hold, FF                        +9.7 ps       +6.8 ps
Flat timing, func SS setup      -12.2 ps      +8.9 ps
Worst slew at a tile pin        703 ps        within 320 ps
Slew misses (sign-off)          0             1 (323.4 ps)
Placed cells                    25,873        25,876
Clock pin slew at TT            33.4 ps       35.4 ps
Port register skew              21.2 ps       21.3 ps
Static drop at peak             1.07%         1.11%
Power                           164.0 mW      164.0 mW
==============================  ============  ============

3 The miss that remains
=======================

The top's sign-off fails electrical on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst wire2328/A 0.3234 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst wire2328/A 0.3234 ns (at most 0.32)

The routed repair script ran its three rounds and stopped:

.. code-block:: text

   ECO round 2: setup -36.0 ps, hold 8.9 ps, slew misses 2, capacitance misses 0
   ECO round 3: setup 5.8 ps, hold 9.4 ps, slew misses 2, capacitance misses 0
   ECO final: setup 5.8 ps, hold 10.0 ps, slew misses 1, capacitance misses 0

wire2328 is a BUFx16f that drives scan_out[9]. Its input net is driven by
wire11578, an HB1xp67 87 um away. The HB*xp67 cells are on the flow's
don't-use list, but each of the flow's steps sets that list in its own
script, and ``route_eco.tcl`` loaded the database without it. Top run 3
holds 585 such cells from its repair rounds. Commit 622dc0b sets the list
in the script and allows the top five rounds, since a round that finds
nothing ends the loop. That commit has not been run, so the miss stays
listed in the pending list.

A probe on top run 4's routed database and its extracted SPEF, with the
driver swapped in place and the wire left as routed, read the slew at
wire2328/A as follows (SS, func). It was not routed again or signed off.

==================  ==============
wire11578           wire2328/A
==================  ==============
HB1xp67 (as built)  323.4 ps
BUFx2               153.3 ps
BUFx4f              98.4 ps
==================  ==============

4 Hand-off
==========

``make handoff`` and ``make handoff-check`` were then run on the run's
build. Each level's folder holds 9 files, and the pins match:

.. code-block:: text

   pass  midge_lane against the committed LEF: 0 differences
   pass  midge_lane against the port table: 0 differences
   pass  midge against the committed LEF: 0 differences
   pass  midge against the port table: 0 differences
   pass  compare_pins fails on a moved pin
