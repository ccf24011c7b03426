.. ============================================================================
.. midge_lane_eco.rst  Timing loop ECO on the routed tile
.. ============================================================================

=====================================
Timing loop ECO on the routed tile
=====================================

The ECO of release 1.2 changes the tile's timing loop on release 1.1's
routed tile (tile run 8). It is made by ``make eco-lane-route`` and the
stages after it (flow/eco/eco.mk), from the patched copy of the sources
that ``make eco-src`` writes. The method is given in the timing loop ECO,
section 5. This record covers the trials that decided the method and the
ECO run that the release uses (tile ECO run 1).

1 Router state
==============

A routed database read from disk is routed again in full by the detailed
router. A trial that read the routed tile, removed the wires of one net
and ran global routing in incremental mode and the detailed router routed
all 335,160 guides again, with 70 violations after the first iteration.
The router routes only the changed nets when it runs again in the session
that routed the block, which the routed repair stage of release 1.1
already relies on. The ECO therefore runs the frozen tile's detailed route
again on its 5_1_grt.odb, at the frozen thread count of 6. The first trial
of that (variant repro) wrote a DEF equal byte for byte to the frozen
tile's 5_2_route.odb, and make now checks every ECO run the same way.

2 Trials of the cut
===================

Each trial below ran the cut on the re-routed database. The failed ones
are listed with their cause.

=====================================  ===========================================
Trial                                  Result
=====================================  ===========================================
Stand-in patch (mu plus a latency      172 cells added, 101 removed; global route
term), nets destroyed during the cut   crashed with signal 11 in -end_incremental
Nets destroyed after -end_incremental  cut and global route complete, 0 unconnected
                                       pins (trial on the re-routed database)
Fix, endpoints compared by structure   2,070 of 2,928 endpoints differ, since ABC
                                       maps the whole netlist anew
Fix, endpoints compared by value       26 changed, 15 added, 619 cone cells
                                       (4,096 vectors, 220 nets reused)
Fix, run 1 of the route stage          stopped: a new flip-flop's output net was
                                       created twice
Fix, inverted nets reused              507 cone cells and 36 inverters; 58.1 um2
                                       added, 29.3 removed, 14.1 from hold chains
Same, with area recovery               592 gates narrowed, 18.0 um2 freed
Same, run 2 of the route stage         stopped by hand: new flip-flops took the
                                       nearest clock leaf among only the first 400
                                       registers by name
=====================================  ===========================================

The endpoint values use 16,384 random vectors from the second fix trial
on. The cut's old-cone estimate is 852 cells of the frozen netlist, of
which the sweep removes 269 from the database, because the new cones reuse
160 nets of the old ones.

3 Tile ECO run 1
================

Tile ECO run 1 ran ``make eco-lane-route`` and ``make eco-lane-views`` on
release 1.1's tile (tile run 8), at 6 threads, with 16,384 vectors in the
cut. The re-run of the frozen route equalled the frozen 5_2_route.odb in
all 37,016 nets. The cut and its repair went as follows.

.. code-block:: text

   ECO cut: 522 cells added (58.13 um2), 269 cells removed (29.28 um2)
   ECO hold chains: 391 buffers replaced, 14.06 um2 recovered
   ECO cut: 1092 nets to route
   ECO recovery: 592 of 1465 candidates resized, 18.01 um2 freed
   ECO first route: 0 router violations
   ECO round 1: setup -126.3 ps, hold -3.5 ps, slew misses 1, capacitance misses 0
   ECO round 2: setup -42.6 ps, hold 9.9 ps, slew misses 65, capacitance misses 0
   ECO round 3: setup -34.4 ps, hold 10.1 ps, slew misses 0, capacitance misses 0
   ECO final: setup 4.1 ps, hold 10.1 ps, slew misses 0, capacitance misses 0

Its sign-off run failed on one register and on one size goal.

.. code-block:: text

   signoff run signoff/midge_lane_eco1.toml -j 6 --record --out build/signoff_eco1/midge_lane
   FAIL  equiv        fail registers: 1 of 2843 registers' next states differ from the synthesised netlist: lms.refused_pending
   FAIL  rtl          fail registers: 1 of 2960 registers' next states differ from the RTL: lms.refused_pending
   FAIL  gatesim      final/test=registers, centroid, enables, limits: MISMATCH ... csr_rdata expected 0x32 got 0x0
   FAIL  goals        fail nets_rerouted: 4879 (at most 3400)
   SIGNOFF FAIL midge_lane_eco1 (not signed off): 25 passed; failed: gatesim, equiv, rtl, goals

The cut joined the input of lms.refused_pending to an existing net whose
values equalled the new function under all 16,384 vectors. The new
function differs from that net only once the LMS hold has ended, a count
of 895 out of 1,024, so few vectors reach it, and REJECT_COUNT then never
counts. This is finding F5 of the design review, and equiv caught it as
planned. With 262,144 vectors the cut builds the register's cone instead
(474 cone cells, 37 inverters), which is now the default. The ECO has to be
run again with it, which was not done in this session. The bound of 3,400
rerouted nets was set before the run from the cut trial. The three repair
rounds rerouted more nets than estimated, and the bound stays as set.

The table below compares the ECO'd tile with release 1.1's tile (tile run
8), both from their sign-off runs.

==========================  ==================  ==================
Figure                      Release 1.1         Tile ECO run 1
==========================  ==================  ==================
Setup, SS                   +8.9 ps             +4.1 ps
Hold, FF                    +7.9 ps             +10.1 ps
Worst slew                  253.6 ps            275.1 ps
Cell area (sign-off)        4,870.06 um2        4,871.5 um2
Utilization (floorplan)     58.98%              58.99%
Power at the workload, TT   18.67 mW            19.34 mW
Static drop, VDD            0.32%               0.31%
Scan flip-flops traced      2,828               2,843
Clock insertion, SS         236 to 267 ps       235.5 to 267.2 ps
SLVT share                  13.1%               13.5%
Cells added, removed        n/a                 712, 660
Cells resized, moved        n/a                 642, 4
Nets routed again           n/a                 4,879
==========================  ==================  ==================

The tile's abstract (LEF) of the ECO equals release 1.1's byte for byte.
The own checks on the ECO'd tile ran by hand from the commands of
flow/release.mk: the floorplan check passed (58.99%), the scan shift
traced 2,843 of 2,843 flip-flops in 4 chains, and the clock check passed.

4 Top with tile ECO run 1
=========================

The top's routed database of release 1.1 (top run 6) was finished again
with tile ECO run 1's views (``make eco-midge-views``, 12 threads). The
tile's abstract is unchanged, so the top's finished database equals
release 1.1's, and only its merged GDS and the tile's timing differ. Its
sign-off run passed 27 checks, including slack, clocks, electrical,
routing, drc, lvs, rtl, bench, coverage and mutants.

.. code-block:: text

   signoff run signoff/midge_eco1.toml -j 12 --record --out build/signoff_eco1/midge
   ERROR frozen       error run: frozen.start is the final layout itself
   ERROR power        error run: macro.report: there is no file build/signoff_eco1/midge_lane/report.json
   ERROR ir           error run: macro.report: there is no file build/signoff_eco1/midge_lane/report.json
   ERROR levels       error run: macro.report: there is no file build/signoff_eco1/midge_lane/report.json
   SIGNOFF FAIL midge_eco1 (not signed off): 27 passed; failed: frozen, power, ir, levels

The run was started before the tile's sign-off run had written its
report, which the levels, power and ir checks read when they start. The
frozen start was the finished database of release 1.1, which equals the
ECO's and is refused, and it is now release 1.1's routed 5_route.odb.
Those four checks were run again after the tile's run (section 5).

The project's own checks on the ECO'd levels ran by hand with the
commands of flow/release.mk. They all passed.

==========================  ================================================
Check                       Result
==========================  ================================================
Scan shift, top             26,805 of 26,805 flip-flops traced in 37 chains
Flat timing, both levels    func SS setup +4.1 ps, hold +24.8 ps; func FF
                            hold +10.0 ps; shift passes at SS and FF
Floorplan, top and tile     pass (tile 58.99%)
Four-state reset, top       pass, patched RTL
==========================  ================================================

IR maps and the joined-grid run were not made on the ECO'd levels.

5 Sign-off runs after the pending rows
======================================

With the tile's misses listed in signoff/pending, the tile's sign-off run
was made again, and then the four checks of the top that had not run.

.. code-block:: text

   signoff run signoff/midge_lane_eco1.toml -j 6 --record --out build/signoff_eco1/midge_lane
   SIGNOFF OPEN midge_lane_eco1 (not signed off): 25 passed; open: gatesim, equiv, rtl, goals

   signoff run signoff/midge_eco1.toml --only levels,power,ir,frozen -j 12 --out build/signoff_eco1/midge_partial
   PASS  frozen       5 of 5 items passed
   PASS  power        167.9 mW on the run test=workload, each midge_lane with the 19.34 mW of its own run
   PASS  ir           1.0084 % and 1.0726 % (at most 1.8)
   OPEN  levels       midge_lane: build/signoff_eco1/midge_lane/report.json says OPEN

The top with the ECO'd tile therefore passes every check but levels, which
stays open on the tile's open items. Against release 1.1 the whole block's
power rises from 162.47 to 167.9 mW, since each tile's workload power rises
from 18.67 to 19.34 mW.
