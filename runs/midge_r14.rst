.. ============================================================================
.. midge_r14.rst  Release 1.4 top with the new tile
.. ============================================================================

=====================
Release 1.4 top
=====================

1 Run
=====

Release 1.1's tile and routed top were built in this build folder for
release 1.3 (record Release 1.3 top) and are unchanged. ``make
eco-midge-views`` checked that the release 1.4 tile's abstract equals
release 1.1's, copied release 1.1's routed top (5_route.odb) and finished
it with the new tile's GDS and timing views. The top's own netlist with
three taps is that of release 1.1. The top's LEF written from the finished
database is byte-equal to releases 1.1 and 1.3's.

2 Sign-off
==========

``make eco-signoff-checks`` with the top's checks listed ran the sign-off
command with signoff/midge_eco3.toml on CPUs 3 to 14, then the own checks,
while model sweeps ran on 6 processes at low priority and a CI rehearsal
on CPUs 0 to 5.

.. code-block:: text

   pass  signoff_midge          1753 s  SIGNOFF PASS midge_eco3: 31 passed; not applicable: antenna, faults, record
   pass  scan_midge              137 s  SCAN PASS top: 37 chains, 26941 of 26941 scan flip-flops traced
   pass  fourstate                 4 s  FOURSTATE PASS: control outputs known in 200 cycles after reset
   pass  flat_timing_midge       827 s  FLAT TIMING PASS
   pass  floorplan_midge           1 s  FLOORPLAN PASS
   pass  clocks_midge             12 s  CLOCKS PASS midge
   pass  ir_midge                  1 s  IR PASS midge
   pass  joined_ir               457 s  JOINED IR PASS

   pass joined VDD: 1.471% at 1.25 x peak (at most 3.0%), 10.30 mV at (585.55, 9.99) in lane[7].tile
   pass joined VSS: 1.103% at 1.25 x peak (at most 3.0%), 7.72 mV at (218.19, 9.72) in lane[2].tile

   pass  func_slow  top func slow setup 13.7/0.0 hold 24.8/0.0 recovery 492.6 removal none clk_core 307.4/384.2/473.9
   pass  func_fast  top func fast setup 344.8/0.0 hold 6.4/0.0 recovery 667.1 removal none clk_core 186.9/240.5/309.4
   pass  shift_slow  top shift slow setup 525.4/0.0 hold 24.8/0.0 recovery none removal none clk_core 307.4/384.2/473.9
   pass  shift_fast  top shift fast setup 733.3/0.0 hold 6.4/0.0 recovery none removal none clk_core 186.9/240.5/309.4
   pass slvt_share             11.9% of 20842 cells (at most 25%)
   pass clock_insertion        3905 registers, 356.4 to 473.9 ps (at most 595)
   pass midge VDD: 1.267% at 1.25 x peak (at most 2.25%), 8.87 mV at (287.3, 4.6)
   pass midge VSS: 1.347% at 1.25 x peak (at most 2.25%), 9.43 mV at (444.8, 148.0)

Flat timing reads the tile's own netlist and parasitics in each of the
eight places. Its func setup at SS (+13.7 ps) is the tile's own figure,
and its hold at FF (+6.4 ps) lies 3.7 ps below the tile's own +10.1 ps
(release 1.3: +10.0 ps flat against +10.1 ps alone). The worst hold path
was not read further.

``signoff run signoff/midge_eco3.toml --release``, run afterwards, passed
(SIGNOFF PASS, 32 passed). The levels check reads the tile's sign-off
report (SIGNOFF PASS, 28 passed), and the frozen check passes on netlist, placement, clock tree,
pins and outline against release 1.1's routed top. The top's setup, hold
and slew are release 1.1's (+77.0 ps, +10.0 ps, 289.0 ps), since its own
cells and wires are unchanged. The block's power at the workload is
169.13 mW, of which the eight tiles take 156.00 mW and the top 13.13 mW
(release 1.3: 167.09, 153.96 and 13.14 mW). The sign-off ir check reads
1.01% (VDD) and 1.08% (VSS). Coverage is 100% of lines and 99.3% of
branches.

3 Mutants
=========

The top's draw caught 30 of 30 mutants (one more proved equivalent by the
sign-off) and 19 of 20 in control. The survivor sets bit 3 of lane 7's
eye monitor count at reset, so that the count starts at 8:

.. code-block:: text

   survivor 109 (control): rtl/midge_eye.v:45: bit 3 of a constant inverted in 'if (reset) begin', in the logic of lane[7].tile.eye.count

The count is cleared at the end of the first window, 512 edges after
reset, and in that window the monitor is never enabled, since the LMS hold
lasts 895 cycles; the count cannot increment and the window cannot close.
The mutant therefore changes no output and no bench run can tell it
apart. Release 1.3's draw left the same reset survivor, which the same
reasoning shows equivalent there too (its README had it mattering in
windows with 184 to 191 wide errors), and lane 3's clear to 64, which
does not occur in this draw.
