.. ============================================================================
.. midge_eye_level.rst  Eye monitor at slicer levels off the eye, in the model
.. ============================================================================

=========================================
Eye monitor at slicer levels off the eye
=========================================

1 Cause
=======

Release 1.3's eye monitor counted position-0 slicer errors wider than half
the level and closed a window at 192 of 512. A symbol sampled at the
detector's own zero lies near its level of the received eye, whatever
SLICER_LEVEL holds, so its error is the gap between the eye's level and
the slicer's: about ``32 - L`` for an inner symbol and ``96 - 3L`` for an
outer one on the bench channel. With L = 24 every outer symbol's error is
about 24, wider than the bound of 12, so half of all samples counted at a
correct lock and the monitor moved the lane out of lock at every window.

The start-up order of the integration notes (section 8.1) was run from
phase 0 with the grid's three seeds at 0, +10, -10, +100 and -100 ppm, ADC
step 4 and tile latency 6, 5,000 cycles, with the level of step 4 changed
(``sweep.py`` below, ``--phases 0:1:1``). A run is locked when no decision
is wrong in its last 1,000 cycles. The models are those of build/eco1/src
(release 1.2), build/eco2/src (release 1.3) and build/eco3/src (release
1.4), each written by ``make eco-src`` with its chain.

==============  ===========  ===========  ===========
SLICER_LEVEL    Release 1.2  Release 1.3  Release 1.4
==============  ===========  ===========  ===========
22              8            0            8
23              13           0            13
24              15           0            15
25              15           11           15
26 to 35        15           15           15
36              12           10           12
37              6            0            6
==============  ===========  ===========  ===========

Release 1.4 locks the same runs as release 1.2 at every level. The misses
of release 1.2 at 22, 23, 36 and 37 are runs whose decisions are wrong
with the monitor off as well.

With the monitor held off (release 1.2's loop), the model counted per
window of 512 cycles, at SLICER_LEVEL 22 to 37, three taps, start phases 0
to 62 in steps of 2, the five offsets and three seeds, both the wide
errors of release 1.3 and the samples near zero of release 1.4. A window
at lock has no wrong decision in it or later; a window at a false zero has
a wrong decision at 400 or more of its 512 edges.

=====  ===============================  ===============================
Level  Wide errors (release 1.3):       Samples near zero (release 1.4):
       at lock max, at false zero min   at lock max, at false zero min
=====  ===============================  ===============================
24     283, 187                         1, 37
25     263, 185                         0, 43
28     76, 177                          6, 47
32     29, 186                          9, 60
35     180, 237                         2, 85
36     245, 226                         3, 81
=====  ===============================  ===============================

At levels 24, 25, 35 and 36 a correct lock counts more wide errors than
the window's bound of 192, and at 24 and 25 more than some windows at a
false zero. Samples near zero, an inner decision whose error is wider
than half the level and points towards zero, separate the two at every
level: a symbol only gives one when it is sampled across a transition.

The same count was made at all 64 start phases at SLICER_LEVEL 24, 25, 28,
32 and 35 with three and four taps (9,600 runs). Windows at lock count at
most 22 samples near zero (with four taps at levels 28 and 32), windows
with up to 20 wrong words at most 31, and windows at a false zero 35 to 144
(median 84; the least at level 24).

2 Fix and candidates
====================

The monitor counts samples near zero while the loop and LMS run and the
LMS hold is over, in the same windows of 512 cycles from reset, and makes
the same half-UI jump. Each candidate was run on the 9,600 runs of section
3 (SLICER_LEVEL 24, 25, 28, 32 and 35, start phases 0 to 63, the five
offsets, three seeds, three and four taps). "Few" counts the missed runs
whose last 1,000 cycles hold 1 to 9 words with a wrong decision.

==================================================  ======  ======  ==========  ============
Candidate                                           Runs    Few     Rewrite     Grid points
                                                    missed          run in the
                                                                    model
==================================================  ======  ======  ==========  ============
Closed at 24, one window                            109     77      not run     not run
Closed at 28, one window, none in the window        77      76      not run     not run
after a jump
Closed at 32, one window, none in the window        76      76      fails       557 of 558
after a jump
Closed at 32, two closed windows in a row           80      78      passes      557 of 558
==================================================  ======  ======  ==========  ============

With one window closed at 24, a jump that landed at the detector's own
zero was often followed by another at the end of the next window: the
loop and LMS took up to about 300 cycles to settle at the new phase, and
their samples on the way closed that window too, so the lane alternated
between the zeros (32 runs with hundreds of wrong words). Skipping the
window after a jump cured this. With it, the model of the bench's
lock_rewrite run no longer locked in its second segment, so the case
generator stopped: when CODE_STEP, CODE_LATENCY, KP and KI are written in traffic and
the offset turns from +100 to -100 ppm, the loop slips cycles while the
integrator pulls in, and one window closed with 32 samples near zero
(window counts 7, 4, 26, 32, 22 and 26 with the monitor off). The jump
then slowed the pull-in past the segment's check. A loop held at a false
zero keeps every window closed, so the chosen monitor jumps after two
closed windows in a row and starts a new pair after each jump.

The four candidates were run on a copy of the model with the threshold
and window rule as settings; the chosen one is the RTL and model of
eco/eco3. The figures of section 3 come from the models of the copies
build/eco1/src, build/eco2/src and build/eco3/src.

3 Results
=========

``sweep.py`` runs the start-up order at each start phase (1/64 UI),
offset, seed, level and tap count, 5,000 cycles from reset. The table
gives the runs locked of 960 (64 phases, 5 offsets, 3 seeds) and, in
brackets, the missed runs that are "few".

======  =====  ===============  ===============  ===============
Taps    Level  Release 1.2      Release 1.3      Release 1.4
======  =====  ===============  ===============  ===============
3       24     946 (2)          0                958 (2)
3       25     935              505              959
3       28     797 (2)          960              960
3       32     795              960              959
3       35     723 (28)         932 (28)         931 (29)
4       24     952 (8)          0                954 (6)
4       25     937 (3)          522              960
4       28     774 (2)          960              960
4       32     784 (8)          952 (8)          952 (8)
4       35     718 (33)         925 (34)         927 (33)
======  =====  ===============  ===============  ===============

The runs were made with these commands, one model at a time, in 1,429,
1,254 and 1,215 s on 6 processes beside the tile's layout and sign-off:

.. code-block:: text

   python3 eco/eco3/level_sweep.py --model-dir build/eco3/src/model --jobs 6
   python3 eco/eco3/level_sweep.py --model-dir build/eco2/src/model --jobs 6
   python3 eco/eco3/level_sweep.py --model-dir build/eco1/src/model --jobs 6

Release 1.4 locks 9,520 runs, release 1.3 6,716 and release 1.2 8,361.
Release 1.3 moves every lane out of lock at level 24 and about half at
level 25; release 1.2 leaves the lanes that start near half a UI from the
detector's own zero at the false zeros at 0 and +-10 ppm. Of release
1.4's 80 misses:

- 78 leave 1 to 9 words with a wrong decision in the last 1,000 cycles,
  with the lane at the detector's own zero: 62 at level 35 and 69 at
  -100 ppm. At level 35 the outer threshold (70) lies 6 above the midpoint
  of the eye's inner and outer levels. Release 1.2 misses 76 of these
  runs too (75 of them with 1 to 9 words). The other two, four-tap runs
  at level 24 and -10 ppm from phases 28 and 32 (seed 2A3B4C5D), leave the
  false zero by themselves in release 1.2 (last wrong decision at edge
  2,265); release 1.4 moves them, they lock with other taps
  and leave 3 and 1 wrong words.
- 2 lock late. At level 32, +10 ppm, phase 41 (seed 2A3B4C5D), three taps,
  LMS had moved the pre-cursor tap to about +0.47 while the loop sat at
  the false zero. After the jump at edge 2,113 the lane sampled near the
  detector's own zero, but every LMS step was refused by the centroid rule
  (CENTROID_WINDOW 0, moment 0, each candidate at a moment of -1), so the
  taps stayed and the eye stayed closed; two closed windows moved the
  lane back at edge 3,137, and again at 4,161, after which it locked (last
  wrong decision at edge 4,754, 185 wrong words after edge 4,000). At
  level 25, -10 ppm, phase 41 (seed 600DF00D) the last wrong decision is
  at edge 4,450 (250 wrong words after edge 4,000).

In the locked runs of release 1.4 the last wrong decision comes at edge
3,949 at the latest (3,915 for the single-window candidate with the
window after a jump skipped, 2,133 in release 1.3's sweep at level 28).

From phase 0 with the grid of the loop analysis (CODE_STEP 1 to 6,
CODE_LATENCY 1 to 31, +100, 0 and -100 ppm, SLICER_LEVEL 28) release 1.4
locks 557 of 558 points, and 557 of 558 on three further seeds (5EED0001, 5EED0002 and
5EED0003). On those further seeds the level and start-phase sweep locks
9,463 of the 9,600 runs, 1,919 of the 1,920 at SLICER_LEVEL 28.
Of the 137 misses, 130 leave 1 to 9 wrong words in the last 1,000 cycles
(103 at level 35, 118 at -100 ppm), and seven lock late, with their last
wrong decision at edges 4,235 to 4,911: three at level 24 and three at
level 25, at 0 or +10 ppm, and one at level 28 (+10 ppm, phase 23, seed
5EED0002). In that run LMS drove both taps to about -7 while the loop sat
at the false zero, and the lane fell back to it after the monitor's jumps
at edges 2,113 and 3,137, before it stayed after the third at 4,161 (``--seeds
5eed0001,5eed0002,5eed0003``, 1,390 s). The ten start-up points of the integration notes (section 8.2)
lock at the same edges as in release 1.3 (``python3
build/eco3/src/model/midge_loop_startup.py --out DIR``: 1168, 1168, 1168,
1209, 1168, 1374, 1170, 1168, 1168 and 1168).

4 Mutants
=========

``signoff run signoff/midge_lane_eco3.toml --only lock,design,bench,mutants``
passed with two survivors of 30 (all) and none of 20 (control). One is the
slicer survivor of every release. The other inverts bit 2 of the eye
monitor's stored count. That mutant cannot change any output: with bit 2
inverted the count reads 4 after a clear, and each increment of the read
value then only permutes the count within its block of eight, so bit 5
still sets at the 32nd sample near zero, and the saturation at 32 and the
clear at the end of a window are unchanged. A model of the register,
stepped from each clear through 0 to 44 samples, gave the same closed
result in every case, so no bench run can tell it apart.

5 Bench
=======

The new segments (verification plan, lock runs; integration notes,
section 8.2) were run with ``signoff run ... --only design,bench`` on two
copies: eco3's patches of the case generators and benches applied on top
of eco1 and eco2 alone (release 1.3's RTL and model, written as a scratch
patch set ``eco3t`` with ``make eco-src ECO=eco3t
ECO_CHAIN_eco3t="eco1 eco2 eco3t"`` and removed afterwards), and
build/eco3/src. With release 1.3 every new segment fails and every old one
passes, with no mismatch against the model; with release 1.4 both benches
pass.

.. code-block:: text

   release 1.3, tile lock_plus:  window edges 39513 to 40512, ADC step 4 latency 6: 6289 of 25000 symbols differ
   release 1.3, tile lock_minus: window edges 44577 to 45576, ADC step 4 latency 6: 5207 of 25000 symbols differ
   release 1.3, top lock:        lock_phase_level: decisions checked from edge 4000 to 5000, 51991 of 200200 symbols differ
   release 1.4, tile lock_plus:  window edges 39513 to 40512, ADC step 4 latency 6: 0 of 25000 symbols differ
   release 1.4, tile lock_minus: window edges 44577 to 45576, ADC step 4 latency 6: 0 of 25000 symbols differ
   release 1.4, top lock:        lock_phase_level: decisions checked from edge 4000 to 5000, 0 of 200200 symbols differ

In the top's lock_phase_level segment with release 1.4 the lanes make
their last wrong decisions at edges 1,497 to 1,529 (lanes 0 to 4, phase 0)
and 2,590 to 2,699 (lanes 5 to 7). The segment was chosen from the top's
model with the monitor held off, in which lanes 6 and 7 stay at the false
zero (last wrong decisions at edges 4,061 and 5,000) and lane 5 leaves it
by itself.
