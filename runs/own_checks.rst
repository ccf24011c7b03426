.. ============================================================================
.. own_checks.rst  The project's own checks on the routed levels
.. ============================================================================

=====================================
Own checks on the routed levels
=====================================

These checks cover what the sign-off command does not measure. The tile
column is tile run 5 and the top column top run 3, both run with ``make
signoff-checks``; the flat timing row of the top is in the record of top
run 3. Section 2 lists the damaged inputs on which they
were seen to fail.

1 Results
=========

The table gives each check's result on each level.

===============================  ==========================================  ==========================================
Check                            Tile (run 5)                                Top (run 3)
===============================  ==========================================  ==========================================
Scan shift, tests/scan           PASS: 4 chains of 707 flops, inverting,     PASS: 37 chains, 26,685 of 26,685 scan
                                 2,828 of 2,828 flops, 964 bits a chain      flops traced (tiles included), chain 36
                                                                             on clk_mgmt
Floorplan, check_floorplan.tcl   PASS: 64.8 x 129.6 um, 1:2, utilization     PASS: 600 x 150 um, 8 tiles R0 fixed,
                                 58.98% of the core (58% within 1 point),    channels 4.32 um, 18 + 18 bumps fed
                                 pin sides and order
SLVT and insertion,              PASS: SLVT 13.1% of 37,108 cells;           PASS: SLVT 9.6% of 25,873 cells; 390 to
check_clocks.tcl                 236 to 267 ps at SS (SPEF)                  487 ps from clk_core to every register,
                                                                             tiles' registers by their view
Flat timing, tests/flat_timing   not run on run 5 (run 3: FAIL on the        FAIL: see below
                                 -8.0 ps setup item that run 5 closes)
IR maps at 1.25 x peak,          PASS: VDD 0.400%, VSS 0.373% against        PASS: VDD 1.217%, VSS 1.336% against
tests/ir/ir_map.py               0.75%                                       2.25%; both levels 1.617% and 1.709%
Four-state reset, tests/         PASS on the RTL, control outputs known      PASS in CI on the RTL
                                 200 cycles after reset
fourstate
===============================  ==========================================  ==========================================

Flat timing of the whole block (both netlists, the top's SPEF and each
tile's by -path, one session a mode and corner), top run 3 with tile run 5:

.. code-block:: text

   FAIL  func_slow  169 s  exit 1  top func slow setup -12.2/-12.2 hold 26.1/0.0 recovery 494.5 removal none clk_core 334.9/394.0/487.1
   pass  func_fast  186 s  top func fast setup 216.2/0.0 hold 7.9/0.0 recovery 665.8 removal none clk_core 214.6/247.3/320.1
   pass  shift_slow  269 s  top shift slow setup 595.1/0.0 hold 26.1/0.0 recovery none removal none clk_core 334.9/394.0/487.1
   pass  shift_fast  279 s  top shift fast setup 763.5/0.0 hold 7.9/0.0 recovery none removal none clk_core 214.6/247.3/320.1

The failing path and its cause are in the record of top run 3. On top run
2 every session failed, on hold (-62.0 ps at FF) and on the tile's setup
item, and the reset ports had no input delay; all three are closed.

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

Release run 1
=============

``make signoff`` on a fresh clone of commit 347bcf7 ran every own check on
tile run 6 and top run 4, and each passed: scan shift (4 and 37 chains, all
flip-flops traced), the four-state reset simulation, flat timing (func SS
setup +8.9 ps, hold +7.9 ps at FF), the floorplan, clock and threshold
checks, the IR maps and the joined grid. The record of release run 1 has
the lines.

Release run 2
=============

``make signoff`` on a fresh clone of commit ebde918 ran every own check on
tile run 7 and top run 5, and each passed: scan shift (4 and 37 chains,
all flip-flops traced), the four-state reset simulation, flat timing (func SS setup +8.9 ps, hold +7.9 ps at FF),
the floorplan, clock and threshold checks (top SLVT share 9.6%), the IR
maps and the joined grid. They passed again in the second pass of the run
at commit c98ac6d. The record of release run 2 has the lines.
