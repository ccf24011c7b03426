.. ============================================================================
.. midge_loop_phase_bench.rst  Lock runs from start phases across the UI
.. ============================================================================

==========================================
Lock runs from start phases across the UI
==========================================

1 Cause and fix
===============

The Mueller-Muller detector has a second stable zero near half a UI from its
own, at about +30/64 and -26/64 UI. A lane that leaves reset with its ADC
sampling near there settles on that zero at 0 ppm and at small offsets, and
its decisions stay wrong. The lock runs of release 1.2 all started the ADC
at phase 0, so none of them reached this case. The eye monitor of eco2
counts wide slicer errors at position 0 while LMS runs and moves the loop
by half a UI when a window of 512 cycles from reset holds 192 or more of
them (record Start phases and the eye monitor).

The benches gain segments inside the existing lock runs, so that neither
bench has more than twelve runs. The tile bench's ADC settings record takes
the start phase in bits 86:81, which a restart loads as the ADC's phase
offset in 1/64 UI, and the top bench reads one start phase per lane from
setup words 52 to 59. A phase of 0 leaves every earlier run file unchanged,
byte for byte, apart from the three tile lock runs. Each new segment starts
from a core reset, runs the start-up order of the integration notes
(section 8.1) at step 4 and latency 6, and is checked against the
transmitted symbols over cycles 4,000 to 5,000 after release, whatever lock
the model finds. The tile bench still compares every port with the model
on every cycle.

2 Segments
==========

The tile segments are listed below. The phases were chosen from a model
sweep of phases 0 to 63 at 0, +10 and -10 ppm with three seeds, where the
release 1.2 model leaves errors up to cycle 5,000 at seed 2A3B4C5D. The
offsets of 10 ppm are 1049 in the bench's units.

=============  =====  ========  ==============================  ==============
Run            Phase  Offset    Release 1.2 (check window)      Release 1.3
=============  =====  ========  ==============================  ==============
lock_plus      23     0         11,009 of 25,000 wrong          0 wrong
lock_plus      34     +10 ppm   11,610 of 25,000 wrong          0 wrong
lock_plus      40     +10 ppm   11,376 of 25,000 wrong          0 wrong
lock_minus     31     0         11,866 of 25,000 wrong          0 wrong
lock_minus     36     -10 ppm   11,883 of 25,000 wrong          0 wrong
lock_minus     44     -10 ppm   11,892 of 25,000 wrong          0 wrong
lock_rewrite   39     0         core reset 1,400 cycles after   not checked
                                release, not checked
lock_rewrite   20     -10 ppm   10,330 of 25,000 wrong          0 wrong
=============  =====  ========  ==============================  ==============

In lock_rewrite the lane is reset while it sits at the second zero with LMS
running, before the monitor's window has ended, so the reset clears a
window that would have closed. The lane then locks from the second phase as from a fresh start.
The lock_minus run still ends with the integrator's step to FREQ -528.

The top's lock run gains two segments after its existing ones, with lane L
started at 5 + 8L in 1/64 UI, ADC step 4 and latency 4 at the top pins. The
bench sends the start-up order as broadcast packets from the first OK
response, each once the one before is answered, and KI = 22 300 edges after
KI = 18 is answered. The FREQ sign check applies only at a nonzero offset.
The table below gives the last wrong decision of the lanes that start at
the second zero, from the bench. The other lanes end at edges 1,459 to
1,476 in every case (release 1.3).

================  ========  ================  ===========================  ====================
Segment           Offset    Lanes (phase)     Release 1.2                  Release 1.3
================  ========  ================  ===========================  ====================
lock_phase_zero   0         3 (29), 4 (37)    5000, 5000                   2078, 2078
lock_phase_plus   +10 ppm   2, 3, 4           2984, 4729, 5000             2077, 2077, 2078
                            (21, 29, 37)
================  ========  ================  ===========================  ====================

A third top segment, lock_phase_turn at -10 ppm, starts lanes 0 to 7 at
phases 35, 37, 5, 13, 61, 36, 38 and 39, so that lanes 0, 1, 5, 6 and 7
also start at the second zero. It was added after the top's sign-off
mutants left three survivors in the eye monitors of lanes 0, 3 and 7,
none of which started there. On release 1.2's RTL and model it leaves
49,893 of 200,200 decisions wrong in cycles 4,000 to 5,000 (lanes 0, 1, 5
and 6 to edge 5,000, lane 7 to edge 4,319). With release 1.3 none are
wrong, and the lanes make their last wrong decisions at edges 1,469 to
2,194. With bit 5 of lane 0's count held at 0, in a copy of the RTL, the
run fails in this segment alone (11,938 wrong, from lane 0).

3 Results
=========

Both levels were checked with ``signoff run ... --only design,bench`` on a
patched copy, first with the RTL and lane model of eco1 alone (release
1.2) and then with the eye monitor. With release 1.2 every old window
passes and every new one fails, with no mismatch against the model.

.. code-block:: text

   window edges 16401 to 20256, ADC step 6 latency 31: 0 of 96400 symbols differ
   window edges 24321 to 25320, ADC step 4 latency 6: 11009 of 25000 symbols differ
   decisions: 33995 of 463300 symbols differ from the transmitted symbols
   model comparison: 0 mismatches
   BENCH FAIL

   lock_minus: decisions checked from edge 1733 to 4000, 0 of 453600 symbols differ
   lock_phase_zero: decisions checked from edge 4000 to 5000, 22475 of 200200 symbols differ
   lock_phase_plus: decisions checked from edge 4000 to 5000, 17844 of 200200 symbols differ
   BENCH FAIL

With release 1.3's eye monitor the three tile lock runs pass.

.. code-block:: text

   window edges 34449 to 35448, ADC step 4 latency 6: 0 of 25000 symbols differ
   decisions: 0 of 463300 symbols differ from the transmitted symbols
   model comparison: 0 mismatches
   BENCH PASS

   lock_plus: decisions checked from edge 2022 to 4000, 0 of 395800 symbols differ
   lock_minus: decisions checked from edge 1733 to 4000, 0 of 453600 symbols differ
   lock_phase_zero: start-up writes answered at edges 130 266 402 537 673 809 945 1380 1516
   lock_phase_zero: decisions checked from edge 4000 to 5000, 0 of 200200 symbols differ
   lock_phase_plus: decisions checked from edge 4000 to 5000, 0 of 200200 symbols differ
   decisions: 1249800 symbols checked, 0 differ from the transmitted symbols
   BENCH PASS

The bench times are given below, as the check's own simulation figure
(``rtl_simulation_s``), over several runs on a loaded machine.

=========  ==============  ==============  ===================  ===================
Bench      All runs        All runs after  Lock runs before     Lock runs after
           before
=========  ==============  ==============  ===================  ===================
Tile       3.2 s           3.2 to 4.7 s    2.3 s                2.5 to 3.5 s
Top        17.3 s          15.5 to 19.5 s  0.6 s                1.0 to 1.5 s
=========  ==============  ==============  ===================  ===================

4 Open items
============

- With the eye monitor as first written (a window restarted by every
  disabled cycle, closed at 128), the top's existing lock run fails in its
  +100 ppm segment. Lane 6 makes its last wrong decision at edge 2306,
  against a check from edge 2022 (3,378 of 395,800 symbols wrong). The
  cause is a jump from a true lock. In the model at +100 ppm with the
  writes 30 edges late, lane 7 counts about 130 wide errors in the first
  window after LMS starts, while only 16 of its words hold a wrong
  decision, and it jumps at edge 1643 and back at edge 2156. With the
  window run from reset and closed at 192 both benches pass, the top's lock
  run included (0 of 1,249,800 symbols wrong).
- The top's check edge of the +100 ppm segment comes from the model with
  the writes 40 and 120 edges late, which gives lock edges 1170 and 1522.
  In the bench lane 6 makes its last wrong decision at edge 1971 even
  without the eye monitor, 51 edges before the check starts.
- The new top segments have no trace comparison, as the landing edges of
  the packets are known only to the bench. The model's own report of them
  uses the landing edges that the bench printed, less 40 edges.
- Gate-level runs, coverage and mutants are the sign-off's, on the laid-out tile (record Release 1.3 tile).
