.. ============================================================================
.. midge_r13.rst  Release 1.3 top with the new tile
.. ============================================================================

=====================
Release 1.3 top
=====================

1 Run
=====

Release 1.1's tile and top were built again from RTL in this build folder
(``make lane-views``, then ``make midge-views``, stopped after the routed
database). The tile's views came out byte-equal to the committed ones of
release 1.1, and the top's routed repair printed release run 3's figures.

.. code-block:: text

   ECO round 3: setup 71.3 ps, hold 10.0 ps, slew misses 0, capacitance misses 0
   ECO final: setup 71.3 ps, hold 10.0 ps, slew misses 0, capacitance misses 0

``make eco-midge-views ECO=eco2`` then checked that the new tile's abstract
equals release 1.1's, copied release 1.1's routed top (5_route.odb) and
finished it with the new tile's GDS and timing views. The top's own
netlist with three taps is that of release 1.1. The top's LEF written from
the finished database is byte-equal to release 1.1's.

2 Sign-off
==========

The top's checks ran in two parallel ``make eco-signoff-checks ECO=eco2``
calls, the sign-off, IR maps and joined IR on CPUs 3 to 14 and the other
own checks on CPUs 0 to 2 (``MIDGE_CPUS=0-2 MIDGE_CORES=3``).

.. code-block:: text

   pass  scan_midge              135 s  SCAN PASS top: 37 chains, 26949 of 26949 scan flip-flops traced
   pass  fourstate                 3 s  FOURSTATE PASS: control outputs known in 200 cycles after reset
   pass  flat_timing_midge       802 s  FLAT TIMING PASS
   pass  floorplan_midge           0 s  FLOORPLAN PASS
   pass  clocks_midge             15 s  CLOCKS PASS midge
   pass  signoff_midge          1083 s  SIGNOFF PASS midge_eco2: 31 passed; not applicable: antenna, faults, record
   pass  ir_midge                  2 s  IR PASS midge
   pass  joined_ir               495 s  JOINED IR PASS

   pass joined VDD: 1.394% at 1.25 x peak (at most 3.0%), 9.76 mV at (590.95, 9.99) in lane[7].tile
   pass joined VSS: 1.119% at 1.25 x peak (at most 3.0%), 7.83 mV at (218.21, 9.72) in lane[2].tile

   pass  func_slow  top func slow setup 3.9/0.0 hold 24.8/0.0 recovery 488.6 removal none clk_core 307.4/388.1/473.9
   pass  func_fast  top func fast setup 348.0/0.0 hold 10.0/0.0 recovery 663.9 removal none clk_core 186.9/243.5/309.4
   pass slvt_share             11.9% of 20842 cells (at most 25%)
   pass clock_insertion        3905 registers, 356.4 to 473.9 ps (at most 595)
   pass midge VDD: 1.257% at 1.25 x peak (at most 2.25%), 8.80 mV at (287.3, 4.6)
   pass midge VSS: 1.337% at 1.25 x peak (at most 2.25%), 9.36 mV at (444.8, 148.0)

The levels check reads the tile's sign-off report (SIGNOFF PASS, 28
passed), and the frozen check passes on netlist, placement, clock tree,
pins and outline against release 1.1's routed top. The top's setup, hold
and slew are release 1.1's (+77.0 ps, +10.0 ps, 289.0 ps), since its own
cells and wires are unchanged. The block's power at the workload is
167.09 mW, of which the eight tiles take 153.96 mW and the top 13.14 mW
(release 1.1: 162.47, 149.35 and 13.13 mW). The sign-off ir check reads
1.01% (VDD) and 1.07% (VSS).

3 Mutants
=========

The top's mutant draw falls in the eye monitor of three lanes. The first
sign-off run of the top, with the two start-phase segments at phases
5 + 8L, left three survivors there, within the bars (29 of 30, 18 of 20 in
control).

.. code-block:: text

   survivor 7 (all): rtl/midge_eye.v:40: bit 6 of a constant inverted in 'window_end ? 8'd0 : count_next', in the logic of lane[3].tile.eye.count
   survivor 100 (control): rtl/midge_eye.v:33: lane[0].tile.eye.count[5] stuck at 0
   survivor 109 (control): rtl/midge_eye.v:34: bit 3 of a constant inverted in 'if (reset) begin', in the logic of lane[7].tile.eye.count

Only lanes 2, 3 and 4 started at a false-lock phase there, so a monitor
that never closes in lane 0 changed no checked decision. The top's lock
run gained a third segment, lock_phase_turn at -10 ppm, that starts lanes
0, 1, 5, 6 and 7 at the second zero (record Lock runs from start phases
across the UI). The top's sign-off was run again on the new bench and
reads SIGNOFF PASS, 31 passed, with mutant 100 caught (29 of 30, 19 of 20).

.. code-block:: text

   pass  signoff_midge          1360 s  SIGNOFF PASS midge_eco2: 31 passed; not applicable: antenna, faults, record

Survivor 7 starts lane 3's later windows at 64, which only matters in a
window with 128 to 191 wide errors, and survivor 109 starts lane 7's
first window at 8, which only matters in a window with 184 to 191. No
bench run holds such a window, and both stay listed.
