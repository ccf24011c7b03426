.. ============================================================================
.. midge_hold_fix.rst  Top hold buffers recovered at their cause
.. ============================================================================

=====================================
Hold buffers at their cause
=====================================

The record Hold buffers of top run 5 traced 4,800 of the top's 7,123 hold
buffers to the ADC inputs, where a bit lacked 28 to 36 ps at FF against
the mean clock arrival and the repair could use only BUFx2, 11.4 ps each.
This record gives the change made at that cause and the runs that judged
it. Each trial started from top run 5's placement, which the change leaves
as it was, and was judged at the clock tree stage and at global route
before any detailed routing.

1 Change
========

Four levers were applied, each from the derivation.

- ADC input registers. Their clock leaves hang two stages up each lane's
  south delay chain instead of at its end, so they are clocked about 48
  ps (SS) ahead of the tiles' registers and 25 ps (FF) ahead of the mean.
  The tiles' adc_data pins, which had 44 ps of hold slack at FF, give up
  about 30 ps of it to the earlier launch.
- North registers. The north riser stops adding delay once the north
  strip is within 35 ps ahead of the tiles' registers (31.5 ps at SS),
  where it stopped at 10 ps before. Global route had read the north trunk
  later than the tree stage did, and the tile outputs then took 550 hold
  buffers at the north registers.
- Delay cell. Hold repair alone may use HB4xp67 in RVT (38 to 45 ps at
  FF), at the tree stage and in the routed repair rounds (HOLD_CELLS and
  ECO_HOLD_CELLS). Every other step keeps the flow's don't-use list,
  which bars it. The global route stage is the flow's own step and sets
  that list itself, so its hold repair still uses BUFx2.
- Static test pins. The implementation constraints (repair.sdc) remove
  hold checks from scan_en and test_mode, which both sign-off modes hold
  by case analysis, so that no hold repair is spent on them.

The input and output budgets, the derates and the uncertainties are
unchanged.

2 Trials at the clock tree stage
================================

The trials are compared in the following table. The count is the hold
cells that the tree stage's repair inserted, with top run 5's base for
reference. The south and north offsets are against the tiles' registers
at SS, as the balancing prints them.

=========  ================  ==============  ===========  ==========  ===========
Trial      ADC leaves        North offset    Hold cell    Tree stage  Global route
=========  ================  ==============  ===========  ==========  ===========
base       chain end         -7.2 ps         BUFx2        5,641       765
skew1      1 stage early     -7.2 ps         BUFx2        4,542
skew2      2 stages early    -7.2 ps         BUFx2        3,370
skew1n     1 stage early     +17.1 ps        BUFx2        3,940
skew2n     2 stages early    +17.1 ps        BUFx2        3,954
skewh1     1 stage early     -7.2 ps         HB4xp67      1,658       628
skewh2     2 stages early    -7.2 ps         HB4xp67      1,661       629
skewh2m    2 stages early    -31.5 ps        HB4xp67      1,671       89
=========  ================  ==============  ===========  ==========  ===========

Skipping chain stages alone took the ADC bits from four buffers to two,
since a need of 10 to 12 ps plus the 10 ps margin still takes two BUFx2.
Moving the north registers later (skew1n, skew2n) was the wrong way: the
tile outputs into them lost hold slack, and skew2n inserted more than
skew2. The delay cell took every ADC bit to one cell. Global route then
inserted about 630 BUFx2, 550 of them on the tile outputs into the north
registers, until the north riser was shortened (skewh2m). The global route
column gives the count that the repair printed. The database of skewh2m
after global route holds 146 hold-named BUFx2, and the difference was not
traced.

The need per class at FF on the tree stage's database, with placement
parasitics, is given below (``make midge-hold-census``).

=================  ===================  ===================  ====================
Class              base                 skewh2               skewh2m (global route)
=================  ===================  ===================  ====================
ADC inputs         31.8 / 34.7 ps       6.9 / 9.6 ps         14.9 / 17.6 ps
Scan chains        6.8 / 68.6 ps        7.5 / 57.8 ps        9.1 / 80.5 ps
=================  ===================  ===================  ====================

Each entry is the median and the largest need. The ADC registers of
skewh2 lie 23 to 28 ps ahead of the mean at FF and 25 to 30 ps at SS, and
those of skewh2m 15 to 20 ps at FF, all within the port register skew of
47 ps. skewh2m was taken into the flow.

3 Routed trial
==============

skewh2m was routed in the trial build with the routed repair script, 12
threads, on the same placement. It took three rounds, as top run 5 did.

.. code-block:: text

   ECO first route: 0 router violations
   ECO round 1: setup 62.8 ps, hold -4.4 ps, slew misses 3, capacitance misses 0
   ECO round 1: 129 cells added, 129 new or resized
   ECO round_1 route: 0 router violations
   ECO round 2: setup 56.8 ps, hold 9.8 ps, slew misses 130, capacitance misses 0
   ECO round 2: 9 cells added, 11 new or resized
   ECO round_2 route: 0 router violations
   ECO round 3: setup 71.3 ps, hold 10.0 ps, slew misses 0, capacitance misses 0

Round 1 added 129 cells where top run 5's added 652. The 130 slew misses
of round 2 are those of top run 5 as well. The hold census of the routed
trial, with the extracted SPEF of its last round, is given below.

.. code-block:: text

   HOLD buffers 1948
   HOLD class                    south   north    west channel   total
   HOLD adc_to_south              1200       0       0       0    1200
   HOLD tile_to_north                0      90       0       0      90
   HOLD scan_chain                  36     468      51       0     555
   HOLD register_to_register         0      65      38       0     103
   HOLD cell BUFx2_ASAP7_75t_R           147
   HOLD cell HB4xp67_ASAP7_75t_R        1801
   NEED adc_to_south            1200 endpoints, median   10.4 ps, largest   15.0 ps

The sign-off command's slack, clocks and electrical checks passed on the
routed trial (``--only slack,clocks,electrical``, a partial run): setup
+77.0 ps, hold +10.0 ps, port register skew 30.6 ps at SS (a phase_code
register, against 47 ps), clock pin slew 45.3 ps at TT (against 60) and a
worst slew of 289 ps at SS (against 320). The placed top holds 20,829
cells, against 25,996 in top run 5.

The scan chain class is now the largest after the ADC inputs. Its needs
come from the register tree of the west column and the monitor clock
gates, which spreads its registers from 15 to 91 ps after the mean at SS,
while its chains run into the strip registers. That tree was not changed.
