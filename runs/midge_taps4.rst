.. ============================================================================
.. midge_taps4.rst  Four-tap top: TAP_POST2 through the tiles
.. ============================================================================

================================
Four-tap top
================================

1 Cause and fix
===============

The top takes NUM_TAPS (3 or 4) and passes it to the management unit and
the packet receiver, which accept address 0x12 (TAP_POST2) with four taps.
The lane generate loop instantiated ``midge_lane`` without the parameter,
so every tile was built with its default of three taps. With NUM_TAPS = 4
a write of TAP_POST2 was answered OK and lost, the register read 0, and no
tile had a cp2 term in its FFE, LMS or centroid rule.

The fix passes NUM_TAPS to the tile (eco/eco2/rtl.patch, rtl/midge.v). Every
other instance was read for the same omission. NUM_TAPS is the only
parameter of the RTL. It reaches the management unit, the packet receiver,
the tile's registers, FFE and LMS, and the other instances take no
parameter. With three taps the top's own netlist is unchanged: a synthesis
of both versions with the tile as a black box gives the same netlist line
for line, apart from the parameter on the eight tile instances.

2 Test
======

``tests/taps4/run.sh SOURCES OUT`` builds the top bench of the patched copy
with ``midge #(.NUM_TAPS (4))`` and runs two runs whose expectations come
from the copy's model with four taps (tests/taps4/cases.py). The sign-off
bench can't override a parameter and holds twelve runs at each level, so
this is an own test, run by CI.

- Register run: the write of lane 0's TAP_POST2 with 10
  (``02 00 12 00 0A D9 C6``) and its read (``01 00 12 C9 DF``), then
  negative values, truncation to six bits, a broadcast write read back from
  all eight tiles, a write to one lane, and the other taps unchanged. Every
  response byte is compared.
- Datapath run: fixed ADC words with the loop held, cp2 written to 31 in
  most tiles, -25 in lane 3 and 9 in lane 6, then LMS with a centroid
  window of 8, so that
  the rule with M = cp1 + 2 cp2 - cm1 decides. Every lane output is
  compared with the model on every cycle. The case generator also fails if
  a three-tap model of the same run leaves any lane's outputs unchanged, or
  if cp2 does not adapt.

The test was run on release 1.2's sources without the fix (scratch tree at
release 1.2 with eco1's patches) and with the fix alone, then on the
patched copy of release 1.3.

=====================================  ================  ==============
Figure                                 Before the fix    After the fix
=====================================  ================  ==============
Write of TAP_POST2 = 10                00 00 00 CC 9C    00 00 00 CC 9C
Read of TAP_POST2                      00 00 00 CC 9C    00 00 0A 6D D6
Register packets answered as expected  11 of 27          27 of 27
Datapath lane-cycles that differ       14,138 of 21,024  0 of 21,024
Final line                             TAPS4 FAIL        TAPS4 PASS
=====================================  ================  ==============

Before the fix the first difference is at edge 785 in every lane, the
first word after cp2 is written. On build/eco2/src (release 1.3, with the
eye monitor) the test passes in 46 s, most of it the Verilator build.

On build/eco3/src (release 1.4) the datapath run first failed with 5,608
of 21,024 lane-cycles different. Every sample of a zero word lies at zero,
which release 1.4's eye monitor counts while the loop and LMS run, and the
model jumped at edge 1,545 where the bench jumped at 2,058: the model
places the CTRL write that starts LMS at edge 879, the bench's packet
lands after edge 1,032, and the monitor's windows close in pairs from
different windows. Holding only the loop from that write left lane 3's
code moving on its integrator until the landing edge (243 lane-cycles
different). The run now writes CTRL = 0x1 at the start and 0x5 for LMS,
so the loop is held throughout. The run's words are fixed, so the loop
had no channel to follow, and the loop's RTL does not depend on NUM_TAPS;
the loop is no longer compared in this run. With the change the test
passes on build/eco3/src (27 of 27 packets, 0 of 21,024 lane-cycles) and
still fails on release 1.2's sources (17 checks failed).

3 Open
======

The top's synthesis reads the tile through its Liberty view, which has no
parameter, so a synthesis of the patched top stops at ``hierarchy -check``
("Module 'midge_lane' ... does not have a parameter named 'NUM_TAPS'").
Release 1.3 keeps release 1.1's top netlist and does not synthesize the
top again, so its flow is not affected. A later top synthesis from these
sources needs the tile's black box to declare the parameter.
