.. ============================================================================
.. midge_hold_cause.rst  Hold buffers of top run 5 by cause
.. ============================================================================

=====================================
Hold buffers of top run 5
=====================================

Top run 5 (release run 2, release 1.0) holds 7,123 hold buffers among its
25,996 placed cells. This record counts them by where they sit and by the
class of path that they repair, and derives for each class the delay that
one bit needs. It was made before any change to the flow, on the routed
database of release run 2 with its SPEF, by ``make midge-hold-census``
(flow/midge/hold_census.tcl), one corner a session.

1 Count
=======

A hold buffer is a cell named ``hold*`` by the repair. Its class follows
from the first driver upstream of its chain and from its loads, with the
flow's port buffers counted as part of their port. The strips are the rows
under and over the tiles, the west column lies west of tile 0, and the
channels lie between the tiles.

.. code-block:: text

   HOLD buffers 7123
   HOLD class                    south   north    west channel   total
   HOLD adc_to_south              4800       0       0       0    4800
   HOLD tile_to_north                0     557       0       0     557
   HOLD register_to_port            39       0       0       0      39
   HOLD scan_enable                  0       0       9       0       9
   HOLD scan_chain                  35     974      99       0    1108
   HOLD register_to_register       127     396      87       0     610
   HOLD cell BUFx2_ASAP7_75t_R          7123

No buffer sits in a channel. The ADC inputs take exactly four buffers a
bit. 5,641 of the 7,123 were inserted at the clock tree stage, 765 at
global route and 717 in the routed repair rounds.

2 Need per class at FF
======================

A bit's need is the delay that its hold buffers give less the slack left
over them, that is, the delay that the path lacks without them. FF binds
for the count, since a buffer's delay at SS grows by more than the need.

==========================  ==========  ===========  ============  ============
Class                       Endpoints   Median, FF   Largest, FF   Largest, SS
==========================  ==========  ===========  ============  ============
ADC pins to south registers      1,200      28.5 ps       35.6 ps       47.5 ps
Tile outputs to north              397     -19.0 ps       -1.6 ps      -47.0 ps
Scan enable                         17      17.5 ps       62.3 ps       59.1 ps
Scan chains                        473       7.5 ps       57.2 ps       60.3 ps
Other register paths                20      23.5 ps       71.1 ps       67.5 ps
==========================  ==========  ===========  ============  ============

The worst ADC bit at FF, lane 5 bit 19, is made up as follows.

==============================================  ========
Term                                            FF
==============================================  ========
Capture clock at the ADC register, late (x1.05)  256.5 ps
Hold uncertainty                                   8.0 ps
Library hold time (SDFHx1)                         5.9 ps
Launch: clock at the reference register, early    224.0 ps
Port wire and port buffer                         10.7 ps
Need                                              35.6 ps
==============================================  ========

The input delay of zero counts from the clock arrival at the register
nearest the mean, which is a monitor register of lane 7 on the north trunk.
The ADC registers capture on the south trunk, and the two trunks part at
the clock pin, so no clock path is shared and no reconvergence credit is
given. Of the 32.5 ps between the two clock arrivals, 24.0 ps are the 5%
derates on 236 and 244 ps of insertion, and 8.5 ps are the ADC registers'
nominal lateness against the mean. The flow repairs to a margin of 10 ps,
so a bit needs 38 to 46 ps.

The tile outputs reach the north registers through the tile's fast view,
whose clock-to-output of the worst decision bit is 187.4 ps after its
clock pin. Without buffers their slack is 1.6 ps or more at FF, so they
were buffered only to the flow's 10 ps margin at global route and in the
routed repair, where the north trunk, which crosses the die above the
tiles, read later than at the tree stage.

The scan chain paths are shift paths between registers of the strip
trunks and of the register tree of the west column and the monitor clock
gates. That tree spreads its registers from 12 to 65 ps after the mean at
SS, while the strips lie within 21 ps of it. The scan enable paths are
timed only because the implementation constraints leave scan_en and
test_mode free. Both sign-off modes hold them by case analysis, so these
buffers repair no check of the sign-off.

3 Why four buffers a bit
========================

The flow's don't-use list bars every HB*xp67 delay cell, so hold repair
takes the allowed buffer with the best delay for its area, BUFx2 in RVT,
which gives 11.3 to 11.5 ps at FF on these short nets. A need of 38 to 46
ps with the margin therefore takes four of them at each of the 1,200 ADC
bits, 4,800 buffers. The delay cells would give 23 to 28 ps (HB2xp67) or
38 to 45 ps (HB4xp67) at FF in the area of one to one and a half BUFx2.

4 Levers
========

The need of the ADC bits is set by where the ADC registers are clocked
against the mean, within the port register skew of 47 ps, and by the
tile's adc_data pins, which hold against the same registers' launch. At
FF those pins had 44.3 ps of hold slack at worst, so the ADC registers can
be clocked about 30 ps earlier at FF before the tile's inputs need
buffers. The north registers can be clocked ahead of the tiles by about
the same, since their dec_data outputs had about 55 ps of hold slack at
worst at FF. The remaining need per bit then fits one delay cell. The
following record, Hold buffers at their cause, gives the change and its
runs.
