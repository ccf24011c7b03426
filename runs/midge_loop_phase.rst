.. ============================================================================
.. midge_loop_phase.rst  Start phases and the eye monitor, in the model
.. ============================================================================

===================================
Start phases and the eye monitor
===================================

1 Cause
=======

Every lock figure of release 1.2 came from runs that start at the
detector zero. A lane's start phase is set by the channel delay and the
ADC clock, so any phase is legal input. The model of release 1.2
(build/eco1/src after ``make eco-src ECO=eco1``) was run from start phases
0 to 60 in steps of 4 (1/64 UI) with the start-up order of the integration
notes, section 8.1, at ADC step 4 and tile latency 6, three seeds, 5,000
cycles, and judged as the grid is (no wrong decision in the last 1,000).

.. code-block:: text

   eye {'on': False} runs 240 missed 38 latest last error 5000
     ppm    0.0 missed   9/48  latest  5000  phases missed [20, 28, 32, 36, 40]
     ppm   10.0 missed  14/48  latest  5000  phases missed [20, 24, 28, 32, 36, 40]
     ppm  -10.0 missed  15/48  latest  5000  phases missed [20, 28, 32, 36, 40, 44, 48]
     ppm  100.0 missed   0/48  latest  1170  phases missed []
     ppm -100.0 missed   0/48  latest  1178  phases missed []

The missed runs settle on the detector's other stable zeros, near +30/64
and -26/64 UI, where about half of the decisions are wrong. The fraction of
position-0 slicer errors wider than half the level, over windows of 500
cycles at 0 ppm and seed 2A3B4C5D, separates the two cases once LMS runs.

=============  ==========================  ==========================
Start phase    Cycles 0 to 1,500           After cycle 1,500
=============  ==========================  ==========================
0, 8, 16       0.37 to 0.41, then 0.15     0.00 (locked at 1,167)
24 to 32       0.50 to 0.55                0.50 to 0.53 until the
                                           drift of noise frees it
36, 40         0.50 to 0.55                0.50 to 0.54 to cycle 5,000
=============  ==========================  ==========================

With the taps at 0 the right phase already shows 0.37 to 0.41, so the
measure can only judge the eye while LMS adapts. At ±100 ppm the drift
carries the phase through the second zero, and no run misses.

2 Fix and candidates
====================

The eye monitor counts, while the loop and LMS run and the LMS hold is
over, the cycles whose position-0 slicer error exceeds half the level. A
closed window makes the proportional term carry half a UI (32/64) for one
edge, so the loop leaves the second zero for the detector's own. Each
candidate was run on the same 480 runs (start phases 0 to 62 in steps of
2, 0, ±10 and ±100 ppm, three seeds) and, where it passed, on the grid of
the loop analysis (558 points, three seeds, from phase 0).

==========================================  ==========  ===========  ======
Candidate                                   Start       Latest last  Grid
                                            phases      wrong        points
                                            missed      decision
==========================================  ==========  ===========  ======
None (release 1.2)                          38 of 240   5,000        539
Window 1,024 from LMS start, 1/4, jump r    0 of 240    2,214        not run
Same, taps cleared at each jump             4 of 240    4,996        not run
Window 512 from LMS start, 1/4, jump r      0 of 240    1,699        556
Window 512 from LMS start, 1/4, jump p      0 of 480    2,724        557
Window 512 from reset, 1/4, jump p          0 of 480    1,731        557
Window 512 from reset, 3/8, jump p          0 of 480    2,133        557
==========================================  ==========  ===========  ======

"Jump r" adds half a UI to the residual at edge 10, which puts a
multiplexer on the loop's most critical register. "Jump p" loads the
proportional register instead, so the half UI enters the existing sum
r + p + f and the residual path is unchanged. Clearing the taps at a jump
is worse, as LMS must then start again from zero. A window restarted by
every cycle in which LMS is off makes a jump depend on the edge at which a
CTRL write lands. In the top bench, where packets land later than the
model assumes, lane 6 of the +100 ppm lock run jumped away from a good
lock (record Lock runs from start phases across the UI, section 4).
Windows counted from reset end at the same edge wherever a write lands,
and a count of three eighths keeps clear of the errors of the first
cycles of LMS at the right phase. The last line was chosen.

3 Results of the chosen fix
===========================

The model of release 1.3 (build/eco2/src after ``make eco-src ECO=eco2``)
on the 480 start-phase runs:

.. code-block:: text

   runs 480 missed 0 latest last error 2133
     ppm    0.0 missed   0/96  latest  2133
     ppm   10.0 missed   0/96  latest  1622
     ppm  -10.0 missed   0/96  latest  2132
     ppm  100.0 missed   0/96  latest  1170
     ppm -100.0 missed   0/96  latest  1240

The grid from phase 0 (``python3 eco/eco1/loop_grid.py --model-dir
build/eco2/src/model``) locks 557 of 558 points (1,673 of 1,674 runs; the miss is step 6, latency 26, +100 ppm, seed 600DF00D), latest lock 3,915 cycles after release. On the seeds 5EED0001 to 5EED0003
of the record Model grid on new seeds it locks 557 of 558 points (1,673 of 1,674 runs; the miss is step 2, latency 31, -100 ppm, seed 5EED0002), latest lock 3,768 cycles after release. The window of 512 from LMS start
with jump p had been run on these seeds before the window from reset was
chosen, for the reason of section 2, and locked 558 of 558 there.

The ten bench points of the integration notes, section 8.2, lock at the
same edges as with release 1.2's model.

=========  ============  ========  ===========  ===========  ===========
ADC step   Tile latency  Offset    Release 1.1  Release 1.2  Release 1.3
=========  ============  ========  ===========  ===========  ===========
4          6             +100 ppm  1168         1168         1168
4          6             -100 ppm  1168         1168         1168
1          16            +100 ppm  1168         1168         1168
1          16            -100 ppm  1171         1209         1209
3          16            +100 ppm  1168         1168         1168
3          16            -100 ppm  4365         1168         1168
5          16            +100 ppm  1168         1168         1168
5          16            -100 ppm  1183         1374         1374
6          8             +100 ppm  1168         1170         1170
6          8             -100 ppm  1240         1168         1168
=========  ============  ========  ===========  ===========  ===========

Release 1.1's edges are those of the integration notes as released with
it. Against them, three points lock later in release 1.2 and release 1.3
(by 38, 191 and 2 cycles) and two earlier. The eye monitor itself moves
none of them.

Outside the grid, with ``--steps 7,8,...,15`` and ``--latencies 0`` on the
same model:

.. code-block:: text

   CODE_STEP 7 to 15:  points locked with every seed: 505 of 837
                       +100 ppm 156 of 279, 0 ppm 279 of 279, -100 ppm 70 of 279
   CODE_LATENCY 0:     points locked with every seed: 5 of 18
                       +100 ppm 0 of 6, 0 ppm 5 of 6, -100 ppm 0 of 6

4 Not covered
=============

The start phases were run at step 4 and latency 6 only. The grid's other
steps and latencies were run from phase 0.
