.. ============================================================================
.. midge_r15.rst  Release 1.5 top with the new tile
.. ============================================================================

=====================
Release 1.5 top
=====================

1 Run
=====

Release 1.1's tile and routed top were built in this build folder for
release 1.3 (record Release 1.3 top) and are unchanged. ``make
eco-midge-views`` checked that the release 1.5 tile's abstract equals
release 1.1's, copied release 1.1's routed top (5_route.odb) and finished
it with the new tile's GDS and timing views. The top's own netlist with
three taps is that of release 1.1. The top's LEF written from the finished
database is byte-equal to releases 1.1 and 1.4's.

2 Sign-off
==========

``make eco-signoff-checks`` with the top's checks listed ran the sign-off
command with signoff/midge_eco4.toml on CPUs 3 to 14, then the own checks,
while a CI rehearsal ran on CPUs 0 to 5 and then the tile's release run on
CPUs 0 to 2.

.. code-block:: text

   pass  signoff_midge          1225 s  SIGNOFF PASS midge_eco4: 31 passed; not applicable: antenna, faults, record
   pass  scan_midge              123 s  SCAN PASS top: 37 chains, 27005 of 27005 scan flip-flops traced
   pass  fourstate                 3 s  FOURSTATE PASS: control outputs known in 200 cycles after reset
   pass  flat_timing_midge       686 s  FLAT TIMING PASS
   pass  floorplan_midge           0 s  FLOORPLAN PASS
   pass  clocks_midge             13 s  CLOCKS PASS midge
   pass  ir_midge                  1 s  IR PASS midge
   pass  joined_ir               418 s  JOINED IR PASS

   pass joined VDD: 1.419% at 1.25 x peak (at most 3.0%), 9.93 mV at (584.63, 9.99) in lane[7].tile
   pass joined VSS: 1.120% at 1.25 x peak (at most 3.0%), 7.84 mV at (218.21, 9.72) in lane[2].tile

   pass  func_slow  top func slow setup 8.3/0.0 hold 24.8/0.0 recovery 489.1 removal none clk_core 307.4/387.4/473.9
   pass  func_fast  top func fast setup 342.6/0.0 hold 6.9/0.0 recovery 664.7 removal none clk_core 186.9/242.9/309.4
   pass  shift_slow  top shift slow setup 525.4/0.0 hold 24.8/0.0 recovery none removal none clk_core 307.4/387.4/473.9
   pass  shift_fast  top shift fast setup 733.3/0.0 hold 6.9/0.0 recovery none removal none clk_core 186.9/242.9/309.4
   pass slvt_share             11.9% of 20842 cells (at most 25%)
   pass clock_insertion        3905 registers, 356.3 to 473.9 ps (at most 595)
   pass midge VDD: 1.257% at 1.25 x peak (at most 2.25%), 8.80 mV at (287.3, 4.6)
   pass midge VSS: 1.338% at 1.25 x peak (at most 2.25%), 9.37 mV at (444.8, 148.0)

Flat timing reads the tile's own netlist and parasitics in each of the
eight places. Its func setup at SS (+8.3 ps) is the tile's own figure,
and its hold at FF (+6.9 ps) lies 3.1 ps below the tile's own +10.0 ps
(release 1.4: +6.4 ps flat against +10.1 ps alone). The worst hold path
was not read further.

``signoff run signoff/midge_eco4.toml --release``, run afterwards on CPUs
3 to 14 at 12 threads, passed (SIGNOFF PASS, 32 passed) with the same
survivors. The levels check reads the tile's sign-off report (SIGNOFF
PASS, 28 passed), and the frozen check passes on netlist, placement, clock
tree, pins and outline against release 1.1's routed top. The top's setup,
hold and slew are release 1.1's (+77.0 ps, +10.0 ps, 289.0 ps), since its
own cells and wires are unchanged. The block's power at the workload is
167.30 mW, of which the eight tiles take 154.17 mW and the top 13.13 mW
(release 1.4: 169.13, 156.00 and 13.13 mW). The sign-off ir check reads
1.01% (VDD) and 1.07% (VSS). Coverage is 100% of lines and 99.4% of
branches.

3 Mutants
=========

The top's draw caught 29 of 30 mutants (one more proved equivalent by the
sign-off) and 19 of 20 in control.

.. code-block:: text

   survivor 5 (all): rtl/midge_eye.v:51: the value after 'if (reset) begin' stuck at 1, in the logic of lane[0].tile.eye.recent
   survivor 109 (control): rtl/midge_eye.v:51: bit 3 of a constant inverted in 'if (reset) begin', in the logic of lane[7].tile.eye.count

The first sets lane 0's flag of the window's last 64 cycles at reset. The
flag is read only at a window's last edge, and at the first edge after
reset the window's cycle count is 0, outside the last 64 cycles, so the
flag is cleared there whatever it held. The second sets bit 3 of lane 7's
count at reset, so that the count starts at 8. The count is cleared at
the end of the first window, 512 edges after reset, and in that window the
monitor is never enabled, since the LMS hold lasts 895 cycles. Neither
mutant can change an output, so no bench run can tell them apart. Release
1.4's draw left the second one too.
