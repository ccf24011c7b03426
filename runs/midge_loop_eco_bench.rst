.. ============================================================================
.. midge_loop_eco_bench.rst  Bench runs of the timing loop ECO
.. ============================================================================

=====================================
Timing loop ECO bench runs (1.2)
=====================================

1 Added runs
============

The patched benches gain three tile runs and one top run, listed in
``eco/eco1/runs.json``. The tile bench now has 12 runs and the top bench 12.
Every tile write is placed at the tile pins in the start-up order of the
integration notes (section 8.1), 100 cycles apart as management packets,
with the first 100 cycles after release. Each lock segment is checked
against the transmitted symbols from its lock edge, the first edge after the
model's last wrong decision, to the segment end, and every port is compared
with the model on every cycle.

=====================  ======  ====================================================
Run                    Bench   Content
=====================  ======  ====================================================
+test=lock_plus        Tile    Four segments at +100 ppm, each from a core reset
                               with the ADC restarted at its own step and latency
+test=lock_minus       Tile    Five segments at -100 ppm, as above, then a step of
                               the integrator to FREQ -528 from a core reset
+test=lock_rewrite     Tile    Lock at step 4, latency 6 and +100 ppm, then
                               CODE_STEP 2, CODE_LATENCY 16, KP 9 and KI 20 written
                               in traffic while the ADC takes step 2 and latency 16
                               and reverses its offset to -100 ppm, and lock again
+test=lock             Top     All eight lanes from a core reset at +100 ppm, then
                               from a second core reset at -100 ppm, every write a
                               broadcast management packet
=====================  ======  ====================================================

The tile bench reads an ADC settings file (``lane_<run>_adc.hex``) and three
new events. One sets a new ADC step, latency, offset and seed at an edge,
either restarting the channel as at edge 1 of a run or keeping its phase and
symbols running. The other two open and close a check window. The unwrapped
code now follows the code applied to each word, which is the same as before
at a fixed latency. The model writes the same files through
``model/midge_cases.py``. The files of the nine existing tile runs are
unchanged by this extension, byte for byte. The limits and registers runs
are changed for another reason, given in section 5.

The top run loads one setup file per segment (``top_lock_plus_setup.hex``
and ``top_lock_minus_setup.hex``). The packets land at edges that the model
cannot know, so the run has no trace comparison. The model runs the order
with the writes 40 and 120 edges after the bench starts them, and the bench
checks every decision of every lane from 500 edges after the later lock to
edge 4000. It then reads FREQ of each lane, which must have the sign opposite
to the offset.

2 Points
========

The points are the reset values (step 4, latency 6) and the corners of the
grid, at seed 2A3B4C5D. The patched model was run on them first with
``eco/eco1/loop_grid.py --steps 1,4,6 --latencies 1,6,31 --offsets 1,-1``.
Step 1 at latency 1 and +100 ppm does not lock with seed 2A3B4C5D (nor with
600DF00D, only with 13579BDF), so it is left out of ``lock_plus`` and no
other point takes its place. Step 1 at latency 31 and -100 ppm misses with
seed 13579BDF, and step 4 at latency 31 and -100 ppm with one seed. The
lock edges of the segments equal those of the grid's runs of the same point
and seed, which shows that a segment from a core reset is a fresh start.

The following table gives the lock in cycles after release, as measured
on the model with the LMS hold after reset and after writes of CODE_STEP
and CODE_LATENCY that the points were chosen on. The released fix holds
LMS after reset only, with which the same segments lock 1,103 to 1,144
cycles after release and pass with no wrong decision.

=====  =======  ========  =====================
Step   Latency  +100 ppm  -100 ppm
=====  =======  ========  =====================
4      6        1199      1209
1      1        no lock   1199
1      31       1230      1209
6      1        1199      1216
6      31       1216      1204
=====  =======  ========  =====================

In ``lock_rewrite`` the first lock comes 1,200 cycles after release. The
rewrite at edge 3000 loses lock, and lock returns at edge 6021, 3,021 cycles
later. With KP 10 the same change leaves no wrong decision at all, and with
KP 9 and KI 18 the loop does not lock again, so KP 9 and KI 20 were chosen
to show a real loss and return.

3 Results
=========

Both benches were built by Verilator 5.046 (``verilator --binary --timing``)
from build/eco1/src with the file lists of build/eco1/src/designs, after the
RTL patch with the LMS hold had landed, and run one at a time on one CPU.

=========================  ============  ==================================
Run                        Result        Figures
=========================  ============  ==================================
Tile, nine existing runs   BENCH PASS    symbols_per_cycle 25.00,
                                         loop_latency_cycles 11
Tile lock_plus             BENCH PASS    0 of 388,300 symbols, 0 mismatches
Tile lock_minus            BENCH PASS    0 of 486,750 symbols, 0 mismatches
Tile lock_rewrite          BENCH PASS    0 of 117,425 symbols, 0 mismatches
Top workload               BENCH PASS    symbols_per_cycle 200.00
Top latency                BENCH PASS    loop_latency_cycles 13
Top, eight other runs      BENCH PASS
Top adc_params             BENCH PASS    with CODE_STEP 5 (section 6)
Top lock                   BENCH PASS    0 of 835,400 symbols, FREQ -32 to
                                         -34 and +30 to +32
=========================  ============  ==================================

In the top lock run the last wrong decision of a lane comes at edges 1,342
to 1,465 at +100 ppm and 1,353 to 1,505 at -100 ppm, before the check edges
of 1,869 and 1,956. The 12 tile runs take 2.3 s together (the lock runs
0.50, 0.61 and 0.20 s), and the 12 top runs 18.7 s (the lock run 0.69 s).
The builds take 26 s for the tile and 79 s for the top on two CPUs.
``make eco-src`` takes 118 s.

4 Changed expectations
======================

build/eco1/changed_runs.txt lists the files below as changed. Every tile
run's expected outputs change except the latency run's, and the top's
configuration script is unchanged. The cause is the model change alone,
except for the events and parameters of the limits and registers runs,
which section 5 moves after the LMS hold. The nine existing tile runs give
the same files with and without the bench extension of section 1.

==================================  ==========================================
Files                               Reason
==================================  ==========================================
lane_workload, registers,           The residual window is STEP + 1 wide and
code_latency_short,                 follows the drift, so the code steps and mu
code_latency_long, centroid,        change, and LMS is held for 895 cycles
reset, enables, limits (expect)     from release, which moves the taps
top_base, workload, latency,        The same changes in every lane. The lock
limits, adc_params (trace, status,  edges and the write deadline in the setup
errors, setup)                      files follow from them.
==================================  ==========================================

5 Mutant survivors
==================

The tile sign-off's bench and mutant checks
(``signoff run signoff/midge_lane_eco1.toml --only bench,mutants``) passed
with 27 of the 30 drawn mutants caught and three survivors. The first
showed checks that the LMS hold had emptied, the second needed a new test,
and the third cannot be caught.

The first survivor is bit 0 of the written value stuck at 0 in the bypass
of LMS_SHIFT (``lms_shift_next`` in ``midge_lane_regs``). The limits run
checks one LMS step at an odd LMS_SHIFT taken in the cycle of its write,
and the registers run checks tap writes against running LMS. Both came
within the LMS hold, which ends 960 edges into a run, so no LMS step was
taken there. In the patched model every event of the limits run from the
LMS part on (edge 400 on, apart from the return to the channel's words)
comes 600 edges later, and the run takes 3,400 edges. Every event of the
registers run from the tap writes on (edge 600 on) comes 400 edges later,
and that run also takes 3,400 edges. No check is removed or loosened. The
model takes LMS steps at 100 of the edges 1,040 to 1,169 of the limits run
and at 94 of the edges 1,000 to 1,179 of the registers run.

The second is bit 25 of the integrator stuck at 1 in the drift band's own
test (``~&integrator[30:20]`` of ``drift_down`` in ``midge_loop``). It
changes the window only while the integrator lies in -2^25 - 2^20 to
-2^25 - 1 (FREQ -528 to -513) and the window is not already raised, since
a raised window is held by the return band's test. An integrator that
drifts there passes FREQ -16 first, so the integrator must reach that
range in one edge. The lock_minus run therefore ends with a part of 400
edges from a core reset on fixed ADC words. A step from -22 to 22 inside
one word gives a single timing error of -66, which at KI 5 moves the
integrator from 0 to -33 x 2^20 (FREQ -528). Constant words before and
after keep the timing error at 0, so the integrator stays there while the
code falls. FREQ, PHASE_CODE and MU are read six times. The part ends
before the LMS hold does, so the taps stay at 0.

The third is bit 0 of the sample inverted in the comparison with 2L
(``above_two`` of position 13 in ``midge_slicer``). The threshold 2L is
even, so a sample and the same sample with bit 0 inverted always fall on
the same side of it, which a check over every 8-bit sample and every
level confirms. The mutant changes no output. The sign-off's proof did not
decide it within its limit, so it stays a survivor.

The following table gives the mutant results before and after these
changes, with the bench rerun through ``signoff`` on CPUs 11 to 14.

=====================  ===============  ===============
Check                  Before           After
=====================  ===============  ===============
Bench                  12 runs pass     12 runs pass
Mutants, all           27 of 30         29 of 30
Mutants, control       20 of 20         20 of 20
Survivors              10, 23, 28       28
=====================  ===============  ===============

Mutant 10 is now caught by the limits run and mutant 23 by the lock_minus
run. The tile bench check took 20 s with its build, and the mutant check
74 s.

6 Open items and what was not run
=================================

- The top run adc_params failed on a first form of the fix whose LMS hold
  also followed writes of CODE_STEP and CODE_LATENCY, since the edge at
  which a packet lands then decides when LMS starts. The released fix holds
  LMS after reset only. The run's CODE_STEP of 3 still made the trace
  depend on the landing edge, because a window STEP + 1 wide leaves the
  reset residual of 4 outside it for a step below 4 and the code moves at
  the write. The patched copy runs it with CODE_STEP 5 (params.patch),
  and it passes with the same checks.
- Step 1 at latency 1 and +100 ppm does not lock in the model and is not
  run.
- Mutant 28 survives. It changes no output (section 5).
- The top lock run checks decisions and FREQ only. Its check edges rest on
  the model with assumed landing delays of 40 and 120 edges.
- No gate-level netlist was simulated. Only the tile's bench and mutant
  checks were run through ``signoff``, and the top bench was not rerun
  after the changes of section 5.
