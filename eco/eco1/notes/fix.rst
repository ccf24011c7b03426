.. ============================================================================
.. fix.rst  Timing loop ECO: residual window and LMS hold
.. ============================================================================

=======================================
Timing loop ECO: window and LMS hold
=======================================

The fix changes two control functions of the lane tile and leaves the
datapath as it is. The residual window, which decides when the phase code
steps, is made STEP + 1 wide instead of 2 x STEP and is moved with the
direction of the frequency, so that the code steps in flight keep mu
small at 100 ppm (section 3). LMS is held for 1,023 cycles after
reset and after every write of CODE_STEP or CODE_LATENCY, so that the taps
do not adapt while the loop acquires. The model change is
``eco/eco1/model.patch``. It changes ``model/midge_lane_model.py`` only,
since the top model and the case generators use the same lane class.

1 Behaviour
===========

1.1 Residual window
-------------------

``f`` is the integrator register and ``L`` the CODE_LATENCY field, both as
they stand before the edge. A new register ``window_low`` (5 bits signed,
reset 0) is loaded at every clk_core edge, whether or not the loop runs:

.. code-block:: text

   drift_down  = f[31] & ~&f[30:20]           (f < -2^20, FREQ below -16)
   drift_up    = ~f[31] & |f[30:20]           (f >= 2^20, FREQ 16 or more)
   window_low <= drift_down ? (L + 3) >>> 2   (0 to 8)
               : drift_up   ? -(L >>> 3)      (0 to -3)
               : 0

At edge 10, when the loop runs, the step of the code is decided against
``window_low`` instead of 0 and 2 x STEP. Everything else at edge 10 is as
before:

.. code-block:: text

   q     = sat32(r + p + f)
   ri    = q >>> 24
   inc   = +1 if ri >= window_low + STEP + 1
           -1 if ri < window_low
            0 otherwise
   r    <= q - inc*STEP*2^24
   code <= code + inc                         (8 bits, wrapping)

``window_low + STEP + 1`` lies in -1 to 24 and fits 6 bits signed. The
saturation limits of the residual (127 - STEP and -128 + STEP in the top
byte) are unchanged, because a saturated ``q`` (ri of 127 or -128) still
steps the code up or down. The code history, the pending count and
``mu = clamp((r >>> 24) + STEP*pend, 0, 63)`` are unchanged, as are the
interpolator, equalizer and detector. The residual and mu still reset to
4 x 2^24 and 4.

1.2 LMS hold
------------

A new counter ``settle`` (10 bits, reset 0) is loaded at every clk_core
edge:

.. code-block:: text

   settle <= (write of CODE_STEP or CODE_LATENCY at this edge) ? 0
           : (settle == 1023) ? 1023 : settle + 1

The write condition is the one that loads either field (the registered
write strobe and address, as the register block decodes them). At edge 8 an
LMS step is attempted only when ``settle == 1023`` before the edge, in
addition to LMS_EN, the valid bit of edge 7 and no tap write. While the
hold lasts no step is applied and REJECT_COUNT does not count.

1.3 Register map and pipeline
-----------------------------

No field is added and no reset value changes. LMS_EN keeps its meaning and
LMS runs when it is set and the hold has ended. The pipeline keeps its 11
cycles at the tile pins, since ``window_low`` and ``settle`` only set
thresholds and an enable from registers and add no stage to the path from
the ADC word to phase_code.

2 RTL change
============

The change is confined to ``midge_loop.v`` and ``midge_lms.v``, with one
internal connection each from ``midge_lane_regs.v`` (the CODE_LATENCY field
as held, and the write strobe of CODE_STEP or CODE_LATENCY). The estimate
below uses the rough ASAP7 areas of the plan (scan flip-flop 0.36 um2, full
adder 0.2, two-input gate 0.04 to 0.09).

==========================================  =====  ===================  ==========
Item                                        Flops  Logic                Area (um2)
==========================================  =====  ===================  ==========
window_low register                         5      none                 1.8
Drift detection on f[31:20]                 0      two 11-input trees   0.5
(L + 3) >>> 2, -(L >>> 3) and 3:1 select    0      about 15 gates       1.4
window_low + STEP + 1                       0      6-bit adder          1.0
ri < window_low, both carry cases           0      two 10-bit compares  3.6
settle counter with saturation and clear    10     incrementer, gates   5.3
LMS enable gate                             0      one gate             0.05
Total                                       15                          about 13.5
==========================================  =====  ===================  ==========

The advance compare already subtracts 2 x STEP from the upper bits of
``r + p + f`` in each carry case. Its operand becomes
``window_low + STEP + 1``, formed from registers early in the cycle, so its
depth does not change. The retard decision, which is the sign bit of the
upper sum in release 1.1, becomes a compare of the same form as the advance
one and of the same depth. Whether the edge-10 paths keep their +8.9 ps must
be shown by the ECO's timing run. The hold adds one gate to the LMS enable
at edge 8. The area is well above the 1.6
um2 now spare, so the ECO needs about 12 um2 from the hold buffers that it
recovers. The window alone (about 8 um2) is the fallback if the recovered
area falls short, at the lock figures given in section 4.

3 Reasons
=========

The record "Timing loop lock misses by cause" shows three causes, each on
its own class of points. The clamp of mu at 0 fails +100 ppm at long
latencies, the two-tap error at mu above about 10 fails -100 ppm at steps 4
to 6, and LMS adapting during acquisition fails -100 ppm at short
latencies. The detector table there shows the eye open only for mu up to 8
with the LMS taps.

mu is the residual plus the code steps in flight, ``r + STEP*pend``. With
the frozen window, ``r`` lies in 0 to 2 x STEP. At +100 ppm the phase falls
about 0.16 mu units a cycle, so mu falls to about -0.16 x L before a
down-step lands. At -100 ppm it rises to about 2 x STEP + 0.16 x L. Raising
the window by (L + 3) >>> 2 while the frequency is negative keeps mu above
0 on the falling side. Lowering it by L >>> 3 while the frequency is
positive, and narrowing it to STEP + 1, brings the rising side down by
about STEP + L/8 (mu 0 to 7 at step 6 and latency 31, section 5).
The dead band of FREQ 16 keeps the window at its frozen place near zero
frequency, where a raised window would only lift mu (the candidate without
it locked 86 of 186 points at 0 ppm). The width STEP + 1 is the narrowest
that still steps by one code without stepping straight back.

The hold is the hardware form of the order's own LMS stop. It needs no
write, so it also covers the first 100 cycles after release, in which the
frozen order leaves LMS running with the wrong step and latency.

A bound on the code steps in flight was not run. The clamp occurs with a
single step in flight, because a down-step is issued only when ``r`` is
already below 0, and at step 1 and latency 31 the loop needs five steps in
flight to follow 100 ppm, so a bound would stop the code from following
the drift.

4 Candidates
============

Every candidate was run by ``eco/eco1/loop_grid.py --model-dir`` on a
patched copy of ``model/``, over all 558 points with three seeds (1,674
runs). The short order writes only CODE_STEP and CODE_LATENCY, 100 and 200
cycles after release. The current order is that of the integration notes,
section 8.1. A point counts when all three seeds lock.

.. code-block:: text

   python3 eco/eco1/loop_grid.py --model-dir COPY/model --order current --jobs 8
   python3 eco/eco1/loop_grid.py --model-dir COPY/model --order short --jobs 8

The candidates are named as follows. Each is a patched copy of the frozen
model, and every one but the last includes the LMS hold of section 1.2.

- Signed. mu from -64 to 63, the interpolator's second sample on the side
  of its sign, and the residual window centred at 0 (the plan's first
  candidate).
- Raised. The frozen window raised by (L + 3) >>> 2 whenever f < 0.
- Led. The frozen window raised by (L + 3) >>> 2 below FREQ -16 and lowered
  by STEP + (L >>> 3) above FREQ 16.
- Led, geared. Led, with KI - 4 while the hold lasts.
- Narrow. A window STEP + 1 wide, raised by (L + 3) >>> 2 below FREQ -16.
- Narrow, geared. Narrow, with KI - 4 while the hold lasts.
- Narrow led. A window STEP + 1 wide, raised by (L + 3) >>> 2 below FREQ
  -16 and lowered by L >>> 3 above FREQ 16 (the chosen fix).
- Narrow led, no hold. The same without the LMS hold.

The results are given in the following table, with the estimated area.

====================  =======  ==========  =====  =====  ==============================
Candidate             Order    Points      Runs   um2    Outcome
====================  =======  ==========  =====  =====  ==============================
Release 1.1           current  426 of 558  1406   0      reference
Release 1.1           short    329 of 558  1133   0      reference
Signed                short    405 of 558  1323   22     mu reaches -18 at +100 ppm
Raised                short    331 of 558  1104   12     0 ppm falls to 86 of 186
Led                   short    479 of 558  1516   14     f stays below 16 at -100 ppm
Led, geared           short    407 of 558  1448   16     -100 ppm falls to 57 of 186
Narrow, geared        short    398 of 558  1385   15     -100 ppm falls to 50 of 186
Narrow                short    466 of 558  1490   13
Narrow                current  520 of 558  1614   13
Led                   current  513 of 558  1613   14
Narrow led            current  539 of 558  1653   13.5   chosen
Narrow led            short    508 of 558  1587   13.5
Narrow led, no hold   current  531 of 558  1639   8      fallback
====================  =======  ==========  =====  =====  ==============================

Signed moves the two-tap error to the negative side, where mu reaches -18
at +100 ppm with its window of plus and minus STEP, and it is a datapath
change. Raised lifts mu at 0 ppm, where no drift takes it back down. In the
traced misses of Led at -100 ppm the integrator stays below FREQ 16 at
KI 22, so the window never lowers and mu reaches 14 to 20. The raised
integral gain of the geared candidates brings back the false lock that KI
18 shows in the loop analysis, so it was dropped. The narrow window lowers
mu on the rising side before the frequency is known, which is what the
short order needs most.

The areas are estimates by the same method as section 2 and carry about
30% uncertainty. The interpolator of the first candidate needs six flops
for the previous word's sample 23, a 2:1 select of the 156-bit sample
window (about 14 um2) and a select level ahead of the 25 products at edge
2, which the plan does not allow to grow.

5 Final grid
============

The grid of the chosen fix was run from a copy of the repository root with
``model.patch`` applied by ``patch -p1``, with the current order, as
follows. Each cell gives the number of seeds that lock, and a dot means all
three.

.. code-block:: text

   python3 eco/eco1/loop_grid.py --model-dir COPY/model --order current --jobs 8

.. code-block:: text

   +100 ppm, seeds locked of 3 ('.' all)
     LAT      1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
     STEP 1   1  1  2  .  2  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 2   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 3   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 4   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 5   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 6   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  .  .  .  .  .

   0 ppm, seeds locked of 3 ('.' all)
     LAT      1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
     STEP 1   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 2   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 3   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 4   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 5   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 6   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .

   -100 ppm, seeds locked of 3 ('.' all)
     LAT      1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
     STEP 1   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  .  .  .  .
     STEP 2   .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  .  .  .  .  .  2  .  .  .  .  .  2  .  .  2  2
     STEP 3   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  .  2  2
     STEP 4   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  .  .  2  2  2
     STEP 5   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 6   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  .  .

   points locked with every seed: 539 of 558
   runs locked: 1653 of 1674
     +100 ppm  181 of 186 points
     0 ppm     186 of 186 points
     -100 ppm  172 of 186 points
   first seed, latencies 1,2,4,6,8,12,16,24,31, +100 and -100 ppm: 105 of 108 runs
   latest lock: 3820 cycles after release

The fix locks 539 of 558 points and 1,653 of 1,674 runs, against 426 and
1,406 for release 1.1 with the same order. The misses that remain are
single seeds at -100 ppm with latencies of 15 and more, step 1 at
latencies 1 to 5 at +100 ppm, and step 6 at latency 26 at +100 ppm. Of the
21 runs missed, 18 lock with the window alone, since the order already
stops LMS. The window alone misses 32 runs that the hold locks, so the hold
is kept. The target of every point with all three seeds is not met.

The same patched copy was traced at the failing points of the causes
record and at step 6 and latency 31. The range of mu after cycle 2,000 is
given in the following table, against the frozen model's traces.

.. code-block:: text

   python3 eco/eco1/loop_causes.py --model-dir COPY/model --order current --trace 4,31,1,2a3b4c5d,twotap,clamp,order --every 500

=================================  ===========  ==============  ==================
Point (first seed)                 Lock         mu after 2,000  mu in release 1.1
=================================  ===========  ==============  ==================
Step 4, latency 31, +100 ppm       1,329        1 to 9          0 to 18, unclamped
                                                                -20 to 18
Step 5, latency 22, -100 ppm       1,366        0 to 7          6 to 16
Step 3, latency 4, -100 ppm        1,329        1 to 5          2 to 7, false lock
Step 6, latency 31, -100 ppm       1,390        0 to 7          not traced
=================================  ===========  ==============  ==================

During acquisition, before the integrator passes FREQ 16, mu still spans
0 to 18 and the unclamped value reaches -22. The window only acts once the
frequency is known, and lock comes between 1,329 and 1,390 cycles, after
the order's LMS start.

6 Existing runs
===============

The tile run generator was run in a clean copy of the repository with the
patch and in the repository itself, and the written files were compared.

.. code-block:: text

   python3 model/midge_cases.py --out CASES

Every expected-output file changes except the latency run's, whose loop
latency stays at 11 cycles. Every run's own checks still pass except the
workload run, which now has 5 wrong symbols of 100,000 at edges 1,010 to
1,083. That run relies on LMS from reset, and the hold now starts LMS at
edge 1,089, 1,023 cycles after release, while its check window starts at
edge 1,000. The ECO's bench patch must start that window later (edge 1,200
clears these errors) or check the run from its lock edge.

===================  ================  ================================
Run                  Expected output   Own checks
===================  ================  ================================
workload             changes           5 wrong symbols from edge 1,010
latency              unchanged         loop latency 11
registers            changes           pass
code_latency_short   changes           0 wrong
code_latency_long    changes           0 wrong
centroid             changes           pass
reset                changes           0 wrong
enables              changes           pass
limits               changes           pass
===================  ================  ================================

7 Not run
=========

- The target of 558 points is not reached by any candidate. No candidate
  with a signed mu and a drift-led window, and no change of the order's
  KI 18 period, was run.
- The RTL was not changed or simulated, and no synthesis or timing run
  supports the areas and the timing argument of section 2.
- The patched model was checked by the grid and by the tile run generator
  only (section 6). The top runs (``model/midge_top_cases.py``) and the
  start-up bench runs (``model/midge_loop_startup.py``) were not
  regenerated, and no bench ran the new expectations.
- Only the bench channel and seeds 2A3B4C5D, 13579BDF and 600DF00D were run.
