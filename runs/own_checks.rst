.. ============================================================================
.. own_checks.rst  The project's own checks on the routed levels
.. ============================================================================

=====================================
Own checks on the routed levels
=====================================

These checks cover what the sign-off command does not measure. The tile
column is tile run 5, run with ``make signoff-checks``; the top column is
top run 2 (runs table). Section 2 lists the damaged inputs on which they
were seen to fail.

1 Results
=========

The table gives each check's result on each level.

===============================  ==========================================  ==========================================
Check                            Tile (run 5)                                Top (run 2)
===============================  ==========================================  ==========================================
Scan shift, tests/scan           PASS: 4 chains of 707 flops, inverting,     PASS: 37 chains, 26,685 scan flops (tiles
                                 2,828 of 2,828 flops, 964 bits a chain      included), longest 974, chain 36 on
                                                                             clk_mgmt
Floorplan, check_floorplan.tcl   PASS: 64.8 x 129.6 um, 1:2, utilization     PASS: 600 x 150 um, 8 tiles R0 fixed,
                                 58.98% of the core (58% within 1 point),    channels 4.32 um, 18 + 18 bumps fed
                                 pin sides and order
SLVT and insertion,              PASS: SLVT 13.1% of 37,108 cells;           PASS: SLVT 9.7% of 25,683 cells; 393 to
check_clocks.tcl                 236 to 267 ps at SS (SPEF)                  512 ps from clk_core to every register,
                                                                             tiles' registers by their view
Flat timing, tests/flat_timing   not run on run 5 (run 3: FAIL on the        FAIL: see below
                                 -8.0 ps setup item that run 5 closes)
IR maps at 1.25 x peak,          PASS: VDD 0.400%, VSS 0.373% against        PASS: VDD 1.228%, VSS 1.175% against
tests/ir/ir_map.py               0.75%                                       2.25%; both levels 1.625% and 1.536%
Four-state reset, tests/         PASS on the RTL, control outputs known      PASS in CI on the RTL
                                 200 cycles after reset
fourstate
===============================  ==========================================  ==========================================

Flat timing of the whole block (both netlists, the top's SPEF and each
tile's by -path, one session a mode and corner):

.. code-block:: text

   FAIL  func_slow  338 s  exit 1  top func slow setup -8.0/-63.9 hold -35.5/-142.9 recovery 914.9 removal none clk_core 340.6/386.6/512.1
   FAIL  func_fast  289 s  exit 1  top func fast setup 268.9/0.0 hold -62.0/-3153.9 recovery 929.5 removal none clk_core 204.9/241.9/366.4
   FAIL  shift_slow  291 s  exit 1  top shift slow setup 623.9/0.0 hold -35.5/-142.9 recovery none removal none clk_core 340.6/386.6/512.1
   FAIL  shift_fast  268 s  exit 1  top shift fast setup 772.9/0.0 hold -62.0/-3153.4 recovery none removal none clk_core 204.9/241.9/366.4

The flat run also finds that ``rst_core_n`` and ``rst_mgmt_n`` have no
input delay in the functional constraints, which the sign-off run's own
check does not flag, because their paths are bounded by set_max_delay.

2 Faults seen
=============

============================  =========================================================
Check                         Damaged input and result
============================  =========================================================
Scan shift                    scan enable of one stage cut: ``SCAN FAIL``, 476 of 964
                              bits differ on chain 1 (also in CI); a link tied low and
                              two stages swapped fail too
Floorplan                     die stretched to 1:1.5, a tile mirrored and moved: fails
                              (in CI); tap cells removed, utilization 56.50%: ``FAIL
                              utilization`` (in CI)
SLVT and insertion            half the LVT and RVT gates swapped to SLVT: ``FAIL
                              slvt_share 56.7%`` (in CI)
Flat timing                   the tile SPEF without its clock net: fails on annotation;
                              the last tile's SPEF read onto the first: fails
IR maps                       a voltage file with an unparsed line: ``IR FAIL``
============================  =========================================================

3 Not run
=========

The joined-grid drop (design review C2) has its own record; it ran on top
run 2 with tile run 3, on the old grid.

The IR maps are committed as pictures (``midge_lane_ir_vdd.png``,
``midge_lane_ir_vss.png``, ``midge_ir_vdd.png``, ``midge_ir_vss.png``), each
the worst node drop in a bin, scaled from blue at zero to red at the level's
share.
