.. ============================================================================
.. midge_loop_startup.rst  Start-up order of the lane timing loop
.. ============================================================================

=====================================
Timing loop start-up order
=====================================

The loop analysis (section 4) leaves the lane locking at -100 ppm only for
a narrow set of CODE_STEP and CODE_LATENCY values when LMS runs from reset.
This record covers the search for a register order that locks at both ends
of the frequency offset, and its bench runs on the RTL of the tile. The
order itself is given in the integration notes, section 8.

1 Search
========

The search ran the bit-exact tile model in closed loop through the bench ADC
and channel (``model/midge_loop_startup.py``, and scratch scripts in
``build/loopstart``), over ADC steps 1 to 6 and tile latencies 1, 2, 4, 6,
8, 12, 16, 24 and 31 at +100 ppm and -100 ppm, 5000 cycles a run. A run is
locked when no decision is wrong in its last 1000 cycles. The first rows
below write every register at release with no spacing, and the last three
space the writes as management packets would (first write 100 cycles after
release, 100 cycles apart, unless noted).

=====================================================  ==========  ==============
Order                                                  Locked      Latest lock
=====================================================  ==========  ==============
LMS held to cycle 600, slicer level 32 (as analysed)   74 of 108   3,917
Same, slicer level 28                                  95 of 108   3,820
Level 28, KI 18 to cycle 400, LMS from cycle 400       97 of 108   3,875
Loop and LMS held during the writes, spaced            96 of 108   2,805
Same, first write at 300, 150 apart (5 points, 8000)   9 of 10     6,748
LMS held, loop running during the writes (final)       88 of 108   3,776
Final, first write at 300 and 150 apart                86 of 108   3,854
=====================================================  ==========  ==============

The slicer level made the largest difference. At -100 ppm the residual and
the pending code steps hold mu between about STEP and 3 x STEP plus the
latency's share, where the interpolated eye is smaller than the level of 32
assumes. At +100 ppm mu sits near 0 and is clamped there for long
latencies, which no register order can change. The order that held the loop
as well as LMS during the writes locked more runs at the default spacing,
but at 150 cycles spacing the phase drifted far enough during the writes
that +100 ppm no longer locked at step 4 and latency 6, so the loop is kept
running. Writing CODE_STEP and CODE_LATENCY before stopping LMS lost 9 of 32
runs at -100 ppm (steps 1, 2, 5 and 6) against 2 for stopping LMS first.

2 Bench runs
============

The model wrote the run files into ``build/loopstart/tests/cases``
(``python3 model/midge_loop_startup.py``), and the unchanged tile bench
(Verilator 5.046, ``build/loopstart/obj_root``) ran them from
``build/loopstart``. Each run is 8000 cycles and checks every decision from
its lock edge on. The two runs at the reset values of step and latency
ended as follows.

.. code-block:: text

   run startup_s4_l6_plus: 8000 cycles, clk_core period 0.9412 ns, ADC step 4 latency 6
   decisions: 0 of 170825 symbols differ from the transmitted symbols
   model comparison: 0 mismatches
   BENCH PASS
   run startup_s4_l6_minus: 8000 cycles, clk_core period 0.9412 ns, ADC step 4 latency 6
   decisions: 0 of 170825 symbols differ from the transmitted symbols
   model comparison: 0 mismatches
   BENCH PASS

The ``_early`` runs, checked from one edge before lock, ended with
``decisions: 1 of 170850 symbols differ`` and BENCH FAIL, as they must. The
other eight runs (steps 1, 3 and 5 at latency 16, step 6 at latency 8, both
offsets) passed with 0 wrong decisions and 0 mismatches. The lock edges are
in the integration notes, section 8.2. Lock is 1,103 cycles after release
in every +100 ppm run, and 1,103 to 1,175 cycles at -100 ppm except step 3
at latency 16, whose single wrong decisions stop only at 4,300 cycles.

3 Not covered
=============

- The -100 ppm end is not solved: six points of the grid false-lock for
  about 3,000 cycles, three lock only after about 3,000 cycles and seven do
  not lock, and +100 ppm does not lock at latency 31 (steps 1 to 5) or 24
  (steps 2 and 3). loop_stability stays open.
- Only one channel (the bench's) and one slicer level were run. The level of
  28 needs a check on the chip's channel and ADC amplitude.
- The order was run at the tile pins only. The top bench, with the writes as
  broadcast packets through the management port, was not run.
- Other seeds were run in the model for an earlier variant of the order
  only, not for the final one.
