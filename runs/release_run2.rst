.. ============================================================================
.. release_run2.rst  Second make signoff from a clean checkout
.. ============================================================================

=====================================
Release run 2
=====================================

Release run 2 is ``make signoff`` on a fresh clone of commit ebde918 with
an empty build folder, run as ``taskset -c 0-5 make signoff MIDGE_CORES=12
MIDGE_CPUS=3-14``. It rebuilt the tile (tile run 7) and the top (top run
5) from RTL to their views, ran the sign-off command on both levels and
then the project's own checks. It took 12,870 s. The views that it wrote
were compared with the committed ones as soon as its views stage ended.
The tile's were equal, and the top's three Liberty views differed, so
those were committed (6d9f27a, views only) and pulled into the clone
before its sign-off stage.

1 Change under test
===================

Commit 622dc0b sets the flow's don't-use list in ``route_eco.tcl`` and
allows the top five repair rounds. Release run 1 had ended with one slew
miss at wire2328/A (323.4 ps against 320), behind an HB1xp67 that the
repair rounds were free to use because the script loaded the database
without that list.

2 Build
=======

Every stage of both levels up to global routing read the same input hashes
as in release run 1, and tile run 7 repeats tile run 6 exactly: the same
repair line, and views and netlist equal byte for byte.

.. code-block:: text

   ECO round 1: setup 8.9 ps, hold 7.9 ps, slew misses 0, capacitance misses 0
   ECO final: setup 8.9 ps, hold 7.9 ps, slew misses 0, capacitance misses 0

The top took three rounds:

.. code-block:: text

   ECO first route: 0 router violations
   ECO round 1: setup 24.2 ps, hold -11.7 ps, slew misses 33, capacitance misses 0
   ECO round 1: 652 cells added, 652 new or resized
   ECO round_1 route: 0 router violations
   ECO round 2: setup -23.1 ps, hold 9.4 ps, slew misses 130, capacitance misses 0
   ECO round 2: 15 cells added, 20 new or resized
   ECO round_2 route: 0 router violations
   ECO round 3: setup 12.4 ps, hold 10.0 ps, slew misses 0, capacitance misses 0
   ECO final: setup 12.4 ps, hold 10.0 ps, slew misses 0, capacitance misses 0

Round 1 inserted 644 hold buffers, all of them from the allowed cells
(release run 1 inserted HB4xp67 there), and split a scan enable net of
lane 6. The new buffer fanout11055 was sized on estimated wires, and once
routed it drove the SE pins of 64 adc_word and phase_code registers at
481 to 531 ps. These pins account for most of the 130 misses of round 2.
Round 2 repaired that net and the second net over the limit (MSE monitor
of lane 5), and round 3 found nothing left to repair. The routed top holds
no HB*xp67 cell, against 489 in top run 4.

3 Results
=========

The summary of the run is given below.

.. code-block:: text

   pass  signoff_midge_lane      596 s  SIGNOFF PASS midge_lane: 27 passed
   FAIL  signoff_midge          1154 s  SIGNOFF FAIL midge (not signed off): 28 passed; failed: electrical
   pass  scan_midge_lane          45 s  SCAN PASS tile: 4 chains, 2828 of 2828 scan flip-flops traced
   pass  scan_midge              163 s  SCAN PASS top: 37 chains, 26685 of 26685 scan flip-flops traced
   pass  fourstate                 6 s  FOURSTATE PASS: control outputs known in 200 cycles after reset
   pass  flat_timing_midge      1018 s  FLAT TIMING PASS
   pass  floorplan_midge_lane      2 s  FLOORPLAN PASS
   pass  floorplan_midge           1 s  FLOORPLAN PASS
   pass  clocks_midge_lane        31 s  CLOCKS PASS midge_lane
   pass  clocks_midge             17 s  CLOCKS PASS midge
   pass  ir_midge_lane             6 s  IR PASS midge_lane
   pass  ir_midge                  2 s  IR PASS midge
   pass  joined_ir               539 s  JOINED IR PASS

The top failed electrical on the pending list only. Every slew and
capacitance item passed, and the row that release run 1 had left was now
empty:

.. code-block:: text

   fail pending/slew/*: nothing fails under the pending row midge:electrical:slew/*: remove the row
   pass slew/func/SS: 0 pins over; worst lane[1].slice/monitor/square[14]$_DFF_P_/SI 0.2999 ns (at most 0.32)

Commit c98ac6d removes the row. ``make signoff`` then ran again in the same
clone at that commit. Every stage of both levels read its inputs unchanged,
so nothing was rebuilt, and all 13 checks ran again (section 4).

Flat timing, by session:

.. code-block:: text

   pass  func_slow   top func slow setup 8.9/0.0 hold 15.2/0.0 recovery 481.8
   pass  func_fast   top func fast setup 323.8/0.0 hold 7.9/0.0 recovery 659.5
   pass  shift_slow  top shift slow setup 572.2/0.0 hold 15.2/0.0
   pass  shift_fast  top shift fast setup 756.9/0.0 hold 7.9/0.0

The figures of the last two runs of the top are compared in the following
table.

==============================  ============  ============
Figure                          Top run 4     Top run 5
==============================  ============  ============
Setup, func SS                  +106.6 ps     +110.8 ps
Hold, worst corner              +6.8 ps       +5.3 ps
Worst slew at SS                323.4 ps      299.9 ps
Routed repair rounds            3 (limit)     3 of 5
HB*xp67 cells                   489           0
Placed cells                    25,863        25,996
Hold buffers                    6,955         7,123
Clock pin slew at TT            35.4 ps       35.4 ps
Port register skew, SS          21.3 ps       20.4 ps
Static drop at peak             1.11%         1.11%
Power                           164.0 mW      164.1 mW
==============================  ============  ============

The hold buffer count rose by 168, since the allowed buffers give less
delay each than the HB4xp67 that they replace. It stays under
top_hold_buffers in the pending list.

4 Checks at commit c98ac6d
==========================

``git pull`` brought commit c98ac6d into the clone, and the same command
(``taskset -c 3-14 make signoff MIDGE_CORES=12 MIDGE_CPUS=3-14``) ran again
on the same build folder. Every stage of both levels, from synthesis to
GDS, printed ``inputs unchanged`` with the hashes of the first pass, so
nothing was rebuilt. The tile's views were written again by ``make
lane-views`` and were equal to the committed ones, as the tile's rebuilt
check shows. The pass took 3,704 s:

.. code-block:: text

   pass  signoff_midge_lane      616 s  SIGNOFF PASS midge_lane: 27 passed
   pass  signoff_midge          1201 s  SIGNOFF PASS midge: 29 passed
   pass  scan_midge_lane          46 s  SCAN PASS tile: 4 chains, 2828 of 2828 scan flip-flops traced
   pass  scan_midge              153 s  SCAN PASS top: 37 chains, 26685 of 26685 scan flip-flops traced
   pass  fourstate                 7 s  FOURSTATE PASS: control outputs known in 200 cycles after reset
   pass  flat_timing_midge       961 s  FLAT TIMING PASS
   pass  floorplan_midge_lane      1 s  FLOORPLAN PASS
   pass  floorplan_midge           2 s  FLOORPLAN PASS
   pass  clocks_midge_lane        27 s  CLOCKS PASS midge_lane
   pass  clocks_midge             19 s  CLOCKS PASS midge
   pass  ir_midge_lane             6 s  IR PASS midge_lane
   pass  ir_midge                  1 s  IR PASS midge
   pass  joined_ir               534 s  JOINED IR PASS

   13 passed, 0 failed

The lock check had nothing to compare in the clone (no locked copy beside
it) and was not applicable there. The sign-off figures equal those of the
first pass, and ``runs/signoff.csv`` holds them.

5 Release bars and hand-off
===========================

``signoff run --release`` then ran on both levels of the same build, each
with an output folder of its own. The tile's ran at commit 6d9f27a, before
c98ac6d, whose only change is a row of the top's. The top's ran at c98ac6d.

.. code-block:: text

   signoff run signoff/midge_lane.toml -j 3 --release --out build/signoff/midge_lane.release
   SIGNOFF PASS midge_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

   signoff run signoff/midge.toml -j 14 -D tile_views=build/midge_lane/views --release --out build/signoff/midge.release
   SIGNOFF PASS midge: 30 passed; not applicable: lock, frozen, antenna, faults

The release runs add the record check, which compared the figures with
``runs/signoff.csv`` and passed. ``make handoff`` and ``make handoff-check``
then ran on the build. Each level's folder holds 9 files, and the pins
match:

.. code-block:: text

   pass  midge_lane against the committed LEF: 0 differences
   pass  midge_lane against the port table: 0 differences
   pass  midge against the committed LEF: 0 differences
   pass  midge against the port table: 0 differences
   pass  compare_pins fails on a moved pin

After the README and records of the release were committed (6f9d218),
the clone was brought to that commit and ``make lane-gds midge-gds`` was
run there. Each of the 16 stages printed ``inputs unchanged`` with the
hashes above, so the release commit builds the signed-off databases.

6 Not run
=========

The lock check could not compare anything in the clone and reads N/A in
every run above. The start-up order of the timing loop was not run through
the top bench, and the two rows of the project's own (loop_stability and
top_hold_buffers) stay in the pending list with their figures.
