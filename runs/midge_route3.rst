.. ============================================================================
.. midge_route3.rst  Top run 3 on the new grid and the final tile
.. ============================================================================

=====================================
Top run 3
=====================================

Top run 3 is the top rebuilt by ``make midge-views`` on the final tile views
(tile run 5), with the redesigned grid, strip clock leaves of at most 20
registers and the routed repair script. It replaces top run 2, whose
sign-off failed on macros, routing, drc, lvs, slack, clocks and electrical.

.. image:: midge_route_west.png

The picture shows the west column, tile 0 and part of tile 1: the M7
straps (vertical) on the tiles' M6 pins, the M5 and M6 straps of the
column and strips, the top's cells and the clock tree's wires.

1 Route and repair
==================

The first detailed route ended with no violation. The route script then
ran three rounds on the extracted top.

.. code-block:: text

   ECO first route: 0 router violations
   ECO round 1: setup 39.5 ps, hold -20.3 ps, slew misses 1, capacitance misses 0
   ECO round 1: 601 cells added, 603 new or resized
   ECO round_1 route: 0 router violations
   ECO round 2: setup -9.6 ps, hold 9.6 ps, slew misses 2, capacitance misses 0
   ECO round 2: 2 cells added, 5 new or resized
   ECO round_2 route: 0 router violations
   ECO round 3: setup 7.9 ps, hold 10.1 ps, slew misses 0, capacitance misses 0

Each incremental route of the top took 20 to 35 minutes, since every pass
of the router walks the whole die. The running make had read the route
stage's recipe from before the fillers moved to the flow's own step, so
that step, ``do-5_3_fillcell do-5_route do-5_route.sdc`` on the stage's own
5_2_route.odb, was run once by the current recipe's command and the
finishing stages were run again by make.

2 Clock tree
============

The strip registers are split in x order into leaves of at most 20, at
their centre. The tree's balancing log:

.. code-block:: text

   Balancing: tile latency 221.0 ps, 1264 south, 2131 north and 510 west registers
   Clock arrival tiles      8 pins, 212.5 to 214.0 ps
   Clock arrival south   1264 pins, 431.8 to 437.7 ps
   Clock arrival north   2131 pins, 420.0 to 440.1 ps

The 196 trunk nets carry the tree's wiring rule.

3 Where the cells went
======================

``flow/common/cell_census.tcl`` counts the placed cells by the names each
step gives its own.

==========================  ========
Step                        Cells
==========================  ========
Synthesis                   15,876
Hold buffers                6,998
Port buffers                1,692
Placement repair            930
Trunks and leaves           264
Clock tree                  100
Total                       25,860
==========================  ========

Of the hold buffers, 4,893 sit in the south strip, 2,001 in the north strip
and 104 in the west column. The south ones guard the ADC input registers:
the inputs' minimum delay is 0 against the mean clock arrival, and the 5%
early and late derates on a 435 ps insertion alone take about 44 ps a bit.
They were not reduced in this run.

4 Sign-off and flat timing
==========================

The whole sign-off run and its figures are in the sign-off runs record.
Flat timing of the whole block (``tests/flat_timing/run.sh top``) on this
run:

.. code-block:: text

   FAIL  func_slow  169 s  exit 1  top func slow setup -12.2/-12.2 hold 26.1/0.0 recovery 494.5
   pass  func_fast  186 s  top func fast setup 216.2/0.0 hold 7.9/0.0 recovery 665.8
   pass  shift_slow  269 s  top shift slow setup 595.1/0.0 hold 26.1/0.0
   pass  shift_fast  279 s  top shift fast setup 763.5/0.0 hold 7.9/0.0

The setup miss is scan_in[29], with its nominal functional budget of
100 ps, through four top buffers across the die into lane 7's scan_in and
two hold buffers behind it. The flat run also reports slews up to 703 ps at
those hold buffers inside lanes 1 to 7 (lane[5].tile/hold5967/A). The
tile's timing views carry no slew limit on their inputs, so the top's
repair never sees the slow edge that its long scan-in wires put on them.
