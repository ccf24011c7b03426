.. ============================================================================
.. bench.rst  Bench runs of the timing loop ECO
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
+test=lock_minus       Tile    Five segments at -100 ppm, as above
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
unchanged by this extension, byte for byte.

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

The following table gives the lock in cycles after release.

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
Tile lock_plus             BENCH PASS    0 of 378,900 symbols, 0 mismatches
Tile lock_minus            BENCH PASS    0 of 474,075 symbols, 0 mismatches
Tile lock_rewrite          BENCH PASS    0 of 117,850 symbols, 0 mismatches
Top workload               BENCH PASS    symbols_per_cycle 200.00
Top latency                BENCH PASS    loop_latency_cycles 13
Top, eight other runs      BENCH PASS
Top adc_params             BENCH FAIL    see section 5
Top lock                   BENCH PASS    0 of 835,400 symbols, FREQ -32 to
                                         -34 and +30 to +32
=========================  ============  ==================================

In the top lock run the last wrong decision of a lane comes at edges 1,342
to 1,465 at +100 ppm and 1,353 to 1,505 at -100 ppm, before the check edges
of 1,869 and 1,956. The 12 tile runs take 2.8 s together (the lock runs
0.20, 0.22 and 0.08 s), and the 12 top runs 18.7 s (the lock run 0.69 s).
The builds take 26 s for the tile and 79 s for the top on two CPUs.
``make eco-src`` takes 118 s.

4 Changed expectations
======================

build/eco1/changed_runs.txt lists the files below as changed. Every tile
run's expected outputs change except the latency run's, and the top's
configuration script is unchanged. The cause is the model change alone. The
nine existing tile runs give the same files with and without the changes of
this record.

==================================  ==========================================
Files                               Reason
==================================  ==========================================
lane_workload, registers,           The residual window is STEP + 1 wide and
code_latency_short,                 follows the drift, so the code steps and mu
code_latency_long, centroid,        change, and LMS is held for 895 cycles
reset, enables, limits (expect)     from release and from each CODE_STEP or
                                    CODE_LATENCY write, which moves the taps
top_base, workload, latency,        The same changes in every lane. The lock
limits, adc_params (trace, status,  edges and the write deadline in the setup
errors, setup)                      files follow from them.
==================================  ==========================================

5 Open items and what was not run
=================================

- The top run adc_params fails on the patched RTL and model. Its writes of
  CODE_STEP and CODE_LATENCY now restart the LMS hold, so the edge at which
  they land decides when LMS starts and the trace is exact only for writes
  at edge 10. The write deadline falls to edge 10 and the packets end at
  edge 290. The run needs a new way to place these writes, which was not
  made.
- Step 1 at latency 1 and +100 ppm does not lock in the model and is not
  run.
- Several existing tile checks take LMS steps within 895 cycles of release
  (the odd LMS_SHIFT steps of the limits run at edges 450 to 550, the tap
  writes against LMS of the registers run at edges 600 to 780). They still
  pass, but whether they still see an LMS step was not checked.
- The top lock run checks decisions and FREQ only. Its check edges rest on
  the model with assumed landing delays of 40 and 120 edges.
- No gate-level netlist was simulated, and the runs were not made through
  ``signoff``.
