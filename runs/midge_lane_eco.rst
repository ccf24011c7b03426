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
section 5. This record covers the trials that decided the method, tile
ECO run 1 and its failures, and tile ECO run 3, which the release uses.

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

6 Rerouted nets of tile ECO run 1
=================================

``flow/eco/reroute_kinds.py`` sorts the nets whose routing differs between
the start and the final DEF that the frozen check writes (frozen/start.def
and frozen/final.def of the sign-off run). On tile ECO run 1:

.. code-block:: text

   python3 flow/eco/reroute_kinds.py start.def final.def
   nets 37016 and 37068: 3873 routed differently, 562 added, 510 removed
     a resized cell on the net          1646
     same pins and cells, wires moved   1639
     connections changed                588

Of the 642 resized cells, 592 were narrowed by the area recovery, whose
XNOR2, XOR2, OAI21, NOR2 and NAND2 touch three or four nets each. 1,639
nets kept every pin and cell and were moved by the detailed router around
the changed cells. The bound of 3,400 counted the cut and the narrowed
cells and left these moves out. The script fails on a file that has no
NETS or COMPONENTS section (seen with start.v).

7 Tile ECO run 2 (stopped) and the changes for run 3
====================================================

Tile ECO run 2 started with the 262,144-vector cut. Its cut gave 526
cells added (58.47 um2) and 264 removed (28.66 um2), with 474 cone cells,
37 inverters and 162 reused nets (eco_cut.rpt). It was stopped by hand in
the area recovery, after the cut, for the two changes below, which trials
on its cut (on 5_2_frozen.odb, in a scratch session) had decided.

- Area recovery (``flow/eco/recover.tcl``): buffers, inverters, AOI21,
  OAI22 and two-input AND and OR gates join the candidates, which are
  taken by the area they free for each net that is routed again, and a
  swap that leaves more than 240 ps of slew at the output or a load is
  undone. The trial freed 18 um2 with 436 cells against 592.
- The cut's repair (``flow/eco/repair_cut.tcl``): on wires estimated from
  placement the new paths into loop.code and loop.pending missed setup by
  up to 92 ps (94 with the platform's clock wires), on the path from
  loop.proportional through the new window compare to loop.code[7], where
  one new AOI21 drove 18 loads at 188 ps of slew. Repair of setup before
  the first route reached +11 ps with 43 buffers and 18 resized cells at a
  margin of 10 ps. Kept to unchanged cells and nets by dont_touch, the
  repair stopped with ODB-0373 and RSZ-3006, so it runs without.

The recovery target rose from 18 to 21 um2 to hold the cut's repair
buffers, and the cut's repair keeps 20 ps on estimated wires.

8 Tile ECO run 3
================

Tile ECO run 3 ran ``make eco-lane-route`` and ``make eco-lane-views`` at
commit 4387f72, at 6 threads. The re-run of the frozen route equalled the
frozen 5_2_route.odb in all 37,016 nets.

.. code-block:: text

   ECO cut: 526 cells added (58.47 um2), 264 cells removed (28.66 um2)
   ECO hold chains: 391 buffers replaced, 14.06 um2 recovered
   ECO cut: 1095 nets to route
   ECO recovery: 539 of 1785 candidates resized, 1 undone for slew, 21.01 um2 freed
   ECO recovery: 105 BUFx8 to BUFx4, 88 BUFx4 to BUFx2, 121 XNOR2x2 to XNOR2xp5,
                 51 OAI21x1 to OAI21xp5, 51 INVx2 to INVx1, 40 INVx3 to INVx1,
                 36 XOR2x2 to XOR2xp5, 24 AOI21x1 to AOI21xp5, 12 OAI22x1 to OAI22xp5,
                 8 NOR2x1 to NOR2xp33, 3 NAND2x1 to NAND2xp5
   ECO cut repair: 48 cells added, 29 resized    (estimated: -92.0 ps to +20.6 ps)
   ECO first route: 0 router violations
   ECO round 1: setup -28.5 ps, hold -0.7 ps, slew misses 0, capacitance misses 0
   ECO round 1: 19 cells added, 24 new or resized
   ECO round 2: setup -17.6 ps, hold 10.1 ps, slew misses 0, capacitance misses 0
   ECO round 2: 0 cells added, 7 new or resized
   ECO round 3: setup 5.3 ps, hold 10.1 ps, slew misses 0, capacitance misses 0
   ECO final: setup 5.3 ps, hold 10.1 ps, slew misses 0, capacitance misses 0

The first route left 28.5 ps to repair against 126.3 ps in run 1, and two
repair rounds routed again against three. Its sign-off run:

.. code-block:: text

   signoff run signoff/midge_lane_eco1.toml -j 6 --record --out build/signoff_eco1/midge_lane
   FAIL  rebuilt      views/eco1/midge_lane/*.lib: entries differ (the views of run 1 were committed)
   FAIL  equiv        fail pending/*: nothing fails under the pending row midge_lane_eco1:equiv: remove the row
   FAIL  gatesim      fail pending/*: nothing fails under the pending row midge_lane_eco1:gatesim: remove the row
   FAIL  rtl          fail pending/*: nothing fails under the pending row midge_lane_eco1:rtl: remove the row
   OPEN  goals        fail nets_rerouted: 4377 (at most 3400)
   SIGNOFF FAIL midge_lane_eco1 (not signed off): 24 passed; failed: gatesim, equiv, rtl, rebuilt; open: goals

equiv, rtl and gatesim pass on run 3: lms.refused_pending has its own
cone, and they failed only on their pending rows, which were then removed.
The views of run 3 were committed (``make eco-views-commit``). The bound
of 3,400 rerouted nets is missed again:

.. code-block:: text

   python3 flow/eco/reroute_kinds.py start.def final.def
   nets 37016 and 37104: 3340 routed differently, 593 added, 505 removed
     same pins and cells, wires moved   1636
     a resized cell on the net          1102
     connections changed                602

The recovery's nets fell from 1,646 to 1,102, but the router's moves of
unchanged nets stayed at 1,636 with two repair rounds instead of three, so
they come with the changed cells and not with the rounds. The bound stays
as set and the goal stays open.

==========================  ==================  ==================  ==================
Figure                      Release 1.1         Tile ECO run 1      Tile ECO run 3
==========================  ==================  ==================  ==================
Setup, SS                   +8.9 ps             +4.1 ps             +5.3 ps
Hold, FF                    +7.9 ps             +10.1 ps            +10.1 ps
Worst slew, SS              253.6 ps            275.1 ps            299.3 ps
Cell area (sign-off)        4,870.06 um2        4,871.5 um2         4,870.8 um2
Utilization (sign-off)      58.98%              58.99%              58.99%
Power at the workload, TT   18.67 mW            19.34 mW            19.04 mW
Static drop, VDD            0.32%               0.31%               0.30%
Flip-flops                  2,828               2,843               2,843
Cells added, removed        n/a                 712, 660            743, 655
Cells resized, moved        n/a                 642, 4              572, 6
Nets routed again           n/a                 4,879               4,377
==========================  ==================  ==================  ==================

The worst slew of run 3, 299.3 ps at SS within the limit of 320, is on the
inverted LMS reset (_13107_), which drives 44 loads against 26 before, since
the new cones reuse it. The tile's abstract (LEF) equals release 1.1's.

9 Sign-off of tile ECO run 3 and the top
========================================

With the pending rows of equiv, rtl and gatesim removed and run 3's views
committed, the tile's sign-off run was made again, and then the top's,
whose finished database took run 3's tile views (``make eco-midge-views``,
12 threads on 6 CPUs).

.. code-block:: text

   signoff run signoff/midge_lane_eco1.toml -j 6 --record --out build/signoff_eco1/midge_lane
   OPEN  goals        fail nets_rerouted: 4377 (at most 3400)
   SIGNOFF OPEN midge_lane_eco1 (not signed off): 28 passed; open: goals

   signoff run signoff/midge_eco1.toml -j 9 --record --out build/signoff_eco1/midge
   PASS  frozen       5 of 5 items passed
   PASS  power        total 165.5 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD 0.99886 %, drop/VSS 1.0631 % (at most 1.8)
   PASS  drc          3 of 3 items passed
   OPEN  levels       midge_lane build/signoff_eco1/midge_lane/report.json says OPEN
   SIGNOFF OPEN midge_eco1 (not signed off): 30 passed; open: levels

Every check of both ECO configurations passes except the tile's goal of
rerouted nets, and the top's levels check, which reads the tile's verdict.
The top keeps release 1.1's setup (+77.0 ps), hold (+10.0 ps) and worst
slew (289.0 ps), since its netlist, placement, tree and wires are frozen.
The whole block's power at the workload rises from 162.47 to 165.46 mW,
the eight tiles' share from 149.35 to 152.31 mW, and the top's own stays
at 13.15 mW (13.13 in release 1.1).
