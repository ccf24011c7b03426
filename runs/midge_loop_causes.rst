.. ============================================================================
.. midge_loop_causes.rst  Timing loop lock misses separated by cause
.. ============================================================================

=====================================
Timing loop lock misses by cause
=====================================

Release 1.1's lane model does not lock over the whole grid of CODE_STEP,
CODE_LATENCY and frequency offset. This record separates the misses into
their causes, point by point, on the frozen model. The variants are
subclasses of the frozen tile model in ``eco/eco1/loop_causes.py``, so
``model/`` is unchanged. The grid runner is ``eco/eco1/loop_grid.py``.

1 Grid
======

Each run is the bit-exact tile model in closed loop with the bench ADC and
channel, 5,000 cycles from a reset of 64 cycles, at the register reset
gains. A run is locked when no decision is wrong in its last 1,000 cycles.
The grid is CODE_STEP 1 to 6 by CODE_LATENCY 1 to 31 at +100, 0 and
-100 ppm, with the PRBS31 seeds 2A3B4C5D, 13579BDF and 600DF00D, which is
558 points and 1,674 runs. The ADC's step and latency equal the written
CODE_STEP and CODE_LATENCY. Two start-up orders were run. The current order
is the one of the integration notes, section 8.1 (nine writes, the first
100 cycles after release, 100 apart, KI 18 for 300 cycles, slicer level 28).
The short order writes only CODE_STEP 100 cycles after release and
CODE_LATENCY 100 cycles later.

The frozen model gave the following counts.

.. code-block:: text

   python3 eco/eco1/loop_grid.py --order current --jobs 8 --json frozen_current.json
   python3 eco/eco1/loop_grid.py --order short --jobs 8 --json frozen_short.json

=============  ==============  ==============  ========  ========  ========
Order          Points locked   Runs locked     +100 ppm  0 ppm     -100 ppm
=============  ==============  ==============  ========  ========  ========
Current        426 of 558      1,406 of 1,674  148/186   183/186   95/186
Short          329 of 558      1,133 of 1,674  136/186   183/186   10/186
=============  ==============  ==============  ========  ========  ========

With the first seed, latencies 1, 2, 4, 6, 8, 12, 16, 24 and 31 and the two
offsets of 100 ppm, the current order locks 88 of 108 runs, as the record of the
start-up order has it. The whole grid of the current order is shown below. Each
cell gives the number of seeds that lock, and a dot means all three.

.. code-block:: text

   +100 ppm, seeds locked of 3 ('.' all)
     LAT      1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
     STEP 1   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  2  .  0  0  0  0  0  0  0
     STEP 2   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  1  1  0  0  0  0  0  0
     STEP 3   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  2  .  0  0  0  0  0  0
     STEP 4   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  0  0  0  0  0
     STEP 5   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  1  0  0  0
     STEP 6   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  1  2  .  .
   
   0 ppm, seeds locked of 3 ('.' all)
     LAT      1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
     STEP 1   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  1  1
     STEP 2   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 3   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 4   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 5   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     STEP 6   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
   
   -100 ppm, seeds locked of 3 ('.' all)
     LAT      1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
     STEP 1   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2
     STEP 2   1  2  .  .  2  2  2  2  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  2  .  2  2  2  0
     STEP 3   .  1  2  1  1  2  2  .  2  .  .  .  2  .  2  2  .  .  2  .  1  1  2  2  .  2  2  0  1  2  .
     STEP 4   1  2  .  .  .  .  .  .  .  2  2  .  2  2  .  .  .  .  2  2  .  .  1  2  2  2  1  2  1  2  1

2 Variants
==========

Each of the 268 runs that the current order misses was run again, on the
same point and seed, in every combination of three changes:

- Interpolator. The frozen two-tap interpolator (twotap), an exact-phase
  interpolator that samples the channel at the ADC phase plus mu and passes
  it through the 6-bit ADC (exact), and the same at quarter-LSB resolution
  (ideal).
- mu. The frozen clamp to 0 to 63 (clamp), or a signed mu from -64 to 63
  with the two-tap interpolator taking its second sample on the side of
  mu's sign (signed). The residual centre stays at CODE_STEP.
- LMS. As the order leaves it (order), or held off until cycle 2,000 after
  release whatever CTRL says (held).

The model with twotap, clamp and order reproduces every miss, which checks
the wrapper. The runs locked out of the 268 are given in the following
table.

.. code-block:: text

   python3 eco/eco1/loop_causes.py --causes frozen_current.json --interpolators twotap,ideal --json two.json
   python3 eco/eco1/loop_causes.py --causes frozen_current.json --interpolators exact --json exact.json
   python3 eco/eco1/loop_causes.py --classify two.json,exact.json

==========================  ========  =====  ========  =====
Variant                     +100 ppm  0 ppm  -100 ppm  Total
==========================  ========  =====  ========  =====
Missed by the frozen model  96        5      167       268
twotap, clamp, held         7         4      57        68
twotap, signed, order       95        5      30        130
twotap, signed, held        96        5      73        174
exact, clamp, order         96        5      165       266
exact, signed, order        89        5      167       261
exact, clamp, held          96        5      167       268
ideal, clamp, order         96        5      165       266
ideal, clamp, held          96        5      167       268
==========================  ========  =====  ========  =====

The exact interpolator through the 6-bit ADC locks as many runs as the
quarter-LSB one, so the interpolator's own error, not the ADC's resolution,
is what the ideal variants remove. Each miss is given the first cause whose
single removal makes it lock, in the order clamp (twotap, signed, order),
LMS (twotap, clamp, held), both (twotap, signed, held) and two-tap error
(exact, clamp, order). The per-run list is printed by
``loop_causes.py --classify`` and summed below.

===========  ==================  ====  ======================================
Offset       Cause               Runs  Points
===========  ==================  ====  ======================================
+100 ppm     clamp               95    steps 1 to 6, latencies 22 to 31
+100 ppm     LMS                 1     step 6, latency 27
0 ppm        clamp               5     step 1, latencies 29 to 31
-100 ppm     two-tap error       91    steps 4 to 6, latencies 14 to 31
-100 ppm     LMS                 44    steps 2 to 6, mostly latencies 1 to 13
-100 ppm     clamp               30    steps 1 to 5, latencies 17 to 31
-100 ppm     clamp and LMS       1     step 5, latency 20
-100 ppm     none alone          1     step 6, latency 31 (ideal and signed)
===========  ==================  ====  ======================================

3 Detector
==========

The detector's mean e_sum was measured with the loop and LMS held, mu fixed
and the ADC phase set so that the total sampling phase lies at the given
offset from the detector zero, at 0 ppm and slicer level 28 (the level of
the current order). The wrong decisions are given in percent of the
symbols. The first table has the taps at 0, as during acquisition, and the
second at -4 and -4, where LMS settles. Every second row is shown.

.. code-block:: text

   python3 eco/eco1/loop_causes.py --detector --taps "0,0;-4,-4" --level 28 --jobs 1

.. code-block:: text

     phase            mu 0          mu 4          mu 8         mu 12         mu 16         mu 20         mu 24
       -32      214  53.9    -119  58.2     -98  59.4     -72  60.5     -61  61.1     -65  60.9     -78  59.7 
       -28       84  47.0     163  52.9      42  56.4     -52  58.1     -99  59.1     -90  59.1     -42  58.5 
       -24       41  38.1       6  47.2      31  53.4      15  55.3     -22  56.6     -29  57.6     -11  56.7 
       -20     -266  36.5    -116  38.2     -54  46.0      22  50.6       7  52.9     -20  54.7      21  54.8 
       -16      502  13.6     -75  30.7     -52  37.3     -27  43.7     -43  48.4      -5  50.8       7  52.1 
       -12      837   2.3     610  13.9     128  26.4      -2  36.8     -48  41.2     -52  47.1      -6  49.0 
        -8      746   0.4     638   2.1     331  16.3     142  27.5     -41  36.1     -37  42.5     -59  45.6 
        -4      249   1.5     479   0.2     326   9.6     104  20.9       0  30.0      58  36.6     -89  41.4 
        +0       -3   1.5     -12   3.3     174   4.8      53  15.1     -34  24.8     -28  34.7     -15  37.9 
        +4     -259   1.9    -241   3.5    -245   9.2     -71  10.4    -106  22.0     -69  31.3     -19  39.3 
        +8     -510   4.3    -480   4.9    -403  11.0    -252  17.7    -172  20.8     -92  30.9      89  38.7 
       +12     -646  12.3    -615  11.8    -510  14.5    -295  20.6    -109  28.4     -46  30.6       1  38.1 
       +16       14  30.1    -343  23.4    -292  23.3    -112  26.4      30  32.4      78  38.4     -21  39.0 
       +20      208  38.0     255  35.9     169  33.6     151  34.0      90  36.4      81  41.0      31  45.7 
       +24      -32  45.4      53  41.4     112  39.5     123  39.2      97  41.3      48  43.8      37  48.1 
       +28     -165  60.0      16  61.5      28  61.8      47  62.9      43  63.0      27  62.5       4  61.3 

.. code-block:: text

     phase            mu 0          mu 4          mu 8         mu 12         mu 16         mu 20         mu 24
       -32      120  53.8    -152  59.1    -116  64.8     -40  68.4     -24  69.8     -40  69.4     -79  67.2 
       -28      -31  44.6     166  51.7      60  57.2    -166  62.5    -110  65.2     -96  65.2    -134  64.2 
       -24      -62  31.3     -83  43.7     115  48.9     259  53.9      96  58.5      39  60.1      65  58.9 
       -20      276  14.5     -11  28.6     -30  39.8     131  44.7     250  51.2     214  54.6     205  55.2 
       -16      857   3.3     324  11.6      -7  28.2    -129  38.6      21  45.7     102  50.9     116  52.3 
       -12      937   0.0     846   0.1     221  13.1      27  28.5     -68  38.3     -41  46.8     -42  49.9 
        -8      755   0.0     641   0.0     560   0.0     121  16.4     -59  29.0     -13  39.8     -12  44.0 
        -4      235   0.0     466   0.0     355   0.0     213   5.0      18  20.0     -42  33.4     -98  41.0 
        +0      -20   0.0     -20   0.0     178   0.0      63   0.6      -7  13.3     -22  27.6      43  37.8 
        +4     -271   0.0    -256   0.0    -275   0.0    -110   0.0    -161   8.7       9  23.6      36  35.7 
        +8     -540   0.0    -491   0.0    -492   0.0    -530   0.4    -295   5.9     -15  23.0       9  33.5 
       +12     -820   0.0    -733   0.0    -708   0.0    -649   2.0    -189  14.9     -83  21.8      91  34.0 
       +16     -467   9.5    -671   4.0    -611   4.0    -347  11.3    -141  19.3      57  32.2     147  35.4 
       +20        9  29.2    -108  20.9    -148  18.3    -100  19.7     -30  25.5     111  36.1      39  38.9 
       +24       70  43.8     121  36.1      40  30.0      12  28.7      83  32.6      34  37.8     -56  39.4 
       +28      -86  60.1      19  65.4      89  69.7      86  72.3      41  73.2     -10  73.0     -37  70.5 

The eye is open only with the LMS taps, and only for mu up to 8 (0 wrong
decisions from about -8 to +12/64 UI). At mu 12 it is open from +2 to
+10/64 UI, and from mu 16 on it is closed. The detector's slope at the zero
falls from about -65 per 1/64 UI at mu 0 to under 10 in magnitude at mu
16. Stable false zeros lie near -23 and +23/64 UI at mu 0 with the taps at
0, and near +31/64 UI at mu 12 with the LMS taps. The traced false locks of
section 4 sit at +20 to +30/64 UI. Before the integrator has the frequency,
the proportional path alone must follow -100 ppm, which takes a mean e_sum
of about +164 at KP 10. The early flank of the main zero gives that only
while mu is small (up to +1,012 at mu 0, under +260 at mu 12), so at large
mu, or with the taps moving, the loop slips to one of the false zeros.
+100 ppm takes the same mean with the other sign, and the trace at +100 ppm
shows no false lock.

4 Traces
========

One failing run of each kind is traced below, with the current order and
the first seed, in windows of 250 cycles. Each row gives the code and the
pending count at the window's end, the range of the clamped mu and of the
unclamped value, the mean sampling phase from the detector zero (1/64 UI),
the mean e_sum, the taps and the words with a wrong decision.

.. code-block:: text

   python3 eco/eco1/loop_causes.py --order current --trace 4,31,1,2a3b4c5d,twotap,clamp,order --every 250

Step 4, latency 31, +100 ppm (clamp):

.. code-block:: text

      cycle  code  pend  mu range  signed range  phase  mean e_sum  cm1  cp1  wrong words
     ------  ----  ----  --------  ------------  -----  ----------  ---  ---  -----------
        250   241     0    0..10      -5..10        +5      -243.9   -1   -1           79
        500   235     2    0..16     -18..16        +5       -92.5    0   -1          125
        750   223     2    0..16     -18..16        +3      -152.0    0    0          119
       1000   210    -4    0..18     -20..18        +4      -158.4    0    0          159
       1250   202    -4    0..13     -15..13        +1       +11.5   -4   -4           70
       1500   194    -2    0..14     -18..14        +0       +28.0   -5   -5            8
       1750   185     1    0..15     -17..15        +1       +13.8   -5   -5            9
       2000   174     2    0..14     -17..14        +1        -1.5   -4   -4            3
       2250   161    -2    0..15     -16..15        +1       -61.2   -4   -4           10
       2500   150    -4    0..16     -17..16        +1       -24.9   -4   -4           10
       2750   141    -4    0..14     -16..14        +1       +10.9   -5   -5            9
       3000   133    -3    0..16     -17..16        +1       +23.4   -5   -5           20
       3250   124    -1    0..15     -17..15        +0       +16.0   -4   -4           10
       3500   114     2    0..16     -17..16        +1        -2.8   -5   -5           13
       3750   104     2    0..13     -15..13        +1        +2.8   -4   -4            0
       4000    91    -2    0..15     -17..15        +1       -62.0   -4   -4           15
       4250    81    -3    0..14     -18..14        +1        -3.6   -4   -4            9
       4500    73    -3    0..15     -17..15        +1       +27.9   -4   -4           11
       4750    65     0    0..15     -17..15        +1       +18.8   -4   -4            8

The unclamped value swings from about -18 to +16 while mu is held at 0. The
code runs ahead by up to four steps and back, which is a limit cycle of the
clamp and not the drift alone. The clamped mu then reaches 13 to 18 on its
upper swing, where the two-tap error also closes the eye, which is why the
exact interpolator also locks this run.

Step 5, latency 22, -100 ppm (two-tap error):

.. code-block:: text

      cycle  code  pend  mu range  signed range  phase  mean e_sum  cm1  cp1  wrong words
     ------  ----  ----  --------  ------------  -----  ----------  ---  ---  -----------
        250     1     0    2..8        2..8         -7       +28.6   -1   -1          244
        500     0     1    0..14     -13..14       -11        -5.5    0   -1          200
        750     4     0    6..13       6..13        +5       +82.5    0    0          250
       1000    13     0    7..16       7..16       +23       +98.9    0    0          250
       1250    22     1    7..15       7..15       +28       +57.6   -1   -1          250
       1500    30     1    7..14       7..14       +30       +40.4   -1   -1          250
       1750    38     1    6..15       6..15       +29       +27.3   -1   -1          250
       2000    46     0    6..15       6..15       +27       +33.2   -1   -1          250
       2250    54     1    6..15       6..15       +24       +46.7   -1   -1          250
       2500    62     1    6..15       6..15       +28        +9.5   -1   -1          250
       2750    70     0    6..16       6..16       +25       +38.2   -1   -1          250
       3000    78     0    6..15       6..15       +25       +27.2   -2   -2          250
       3250    86     1    6..14       6..14       +25       +23.1   -2   -2          250
       3500    94     1    7..14       7..14       +25       +26.4   -2   -2          250
       3750   102     1    7..15       7..15       +20       +17.9   -2   -2          250
       4000   110     1    6..16       6..16       +17       +19.3   -2   -2          250
       4250   118     0    6..15       6..15       +25       +22.4   -2   -2          250
       4500   126     1    7..14       7..14       +20       +12.7   -2   -2          250
       4750   134     1    6..14       6..14       +21       +16.5   -2   -2          250

mu stays between 6 and 16 with nothing clamped. The loop follows the
frequency (about 8 codes every 250 cycles) but sits at +20 to +30/64 UI,
and every word has a wrong decision.

Step 3, latency 4, -100 ppm (LMS):

.. code-block:: text

      cycle  code  pend  mu range  signed range  phase  mean e_sum  cm1  cp1  wrong words
     ------  ----  ----  --------  ------------  -----  ----------  ---  ---  -----------
        250     9     0    4..9        4..9        -21      +154.4   -2   -2          244
        500    20     0    2..7        2..7        -26      +117.1    0   -2          250
        750    29     0    0..7        0..7        +20       +95.8    0    0          250
       1000    44     0    3..7        3..7        +24       +84.0    0    0          250
       1250    59     0    3..7        3..7        +28       +53.0   -1   -1          250
       1500    72     0    2..7        2..7        +28       +37.0   -2   -2          250
       1750    85     1    3..7        3..7        +28       +29.4   -2   -2          250
       2000    98     0    2..7        2..7        +28       +31.1   -3   -3          250
       2250   113     0    2..6        2..6        +28       +37.5   -3   -3          250
       2500   125     0    2..7        2..7        +28        +8.5   -3   -3          250
       2750   138     0    2..7        2..7        +28       +30.7   -3   -3          250
       3000   152     0    2..7        2..7        +28       +31.0   -3   -3          250
       3250   165     0    2..7        2..7        +28       +20.1   -3   -3          250
       3500   179     0    3..7        3..7        +29       +27.1   -3   -3          250
       3750   192     0    2..7        2..7        +29       +11.1   -4   -4          250
       4000   205     1    3..7        3..7        +28       +16.9   -6   -6          250
       4250   209    -1    0..6       -2..6        +22      -100.6   -7   -7          228
       4500   223     0    0..8       -1..8         +1       +46.9   -5   -5            0
       4750   236     0    2..7        2..7         +1        +6.9   -5   -5            0

mu is small here. LMS runs from release to the CTRL write 100 cycles later
and moves both taps to -2 while the sampling is about -21/64 UI from the
zero. The loop then slides to +28/64 UI and stays there until cycle 4,000.
The same run with LMS held to cycle 2,000 stays within 4/64 UI of the zero
throughout and locks at 2,048 cycles:

.. code-block:: text

      cycle  code  pend  mu range  signed range  phase  mean e_sum  cm1  cp1  wrong words
     ------  ----  ----  --------  ------------  -----  ----------  ---  ---  -----------
        250     2     0    2..8        2..8         -4       +48.5    0    0          244
        500     9     0    0..7       -3..7         +3       +68.1    0    0          109
        750    23     0    2..7        2..7         -1      +166.3    0    0           73
       1000    36     0    2..7        2..7         +0       +73.3    0    0           88
       1250    50     0    2..8        2..8         +0       +58.4    0    0           88
       1500    63     0    2..7        2..7         +1       +37.6    0    0          111
       1750    75     0    2..8        2..8         +0       +41.3    0    0          105
       2000    90     0    2..7        2..7         +1       +48.0   -1   -1           97
       2250   102     0    2..7        2..7         +0       +26.3   -5   -5            6
       2500   117     1    2..8        2..8         +1       +53.7   -4   -4            0

5 Findings
==========

Three causes hold, each on its own class of points.

- The clamp of mu at 0 is the cause at +100 ppm for latencies of 22 and
  more (95 of 96 runs). A signed mu alone locks them, LMS held does not.
  At latency 31 the unclamped mu reaches -18 to -20. The same clamp also
  causes the five misses at 0 ppm (step 1, latencies 29 to 31) and 30 at
  -100 ppm with latencies of 17 and more. Those 30 were not traced.
- The two-tap interpolation error at large mu is the cause at -100 ppm for
  steps 4 to 6 with latencies of 14 and more (91 runs). The pending up-steps
  add the latency's drift to a residual that lies between STEP and twice
  STEP, so mu reaches 12 to 17 (6 to 16 in the traced run), and the eye is
  closed from about mu 12 on. Neither a signed mu nor
  LMS held locks them. The exact interpolator through the same ADC does.
- LMS adapting during acquisition is the cause of 44 misses at -100 ppm,
  mostly at short latencies and steps 2 to 4, where mu stays below 8. LMS
  held locks them.

The frozen interpolator also makes the -100 ppm acquisition depend on the
detector's second stable zero near -23/64 UI. The fix must therefore keep
mu small at -100 ppm during acquisition as well as after it.

6 Not run
=========

- The variants were run on the misses of the current order only. The
  misses of the short order were not classified run by run.
- The detector table was made at 0 ppm and slicer level 28 only.
- Only the bench channel was run, as in the loop analysis.
