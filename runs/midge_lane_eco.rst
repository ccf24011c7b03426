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

The results are given in section 4 of the README and in the sign-off run
of signoff/midge_lane_eco1.toml.
