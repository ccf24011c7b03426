.. ============================================================================
.. midge_lane_route_eco.rst  Tile routed repair and fanout trees
.. ============================================================================

=====================================
Tile routed repair
=====================================

Tile run 3 ended sign-off OPEN on two items, both on one net.

.. code-block:: text

   setup/func/SS  -8.0 ps  address[5] -> loop.pending[7], through place4174/Y (BUFx24, 129 loads, 112 fF)
   slew/func/FF   46 pins over 320 ps, worst _52880_/A2 356 ps, all loads of the same net

1 Cause
=======

One register-write enable of the loop filter's registers fans out to 129
muxes spread across the tile. Repair at placement read the net within the
slew limit on placement parasitics and left it on a single BUFx24. Routed,
its far loads see a slow edge, the AOI211 at the end of the net takes
187 ps, and the path misses by 8 ps. The 10% slew margin of run 3 did not
touch the net, because placement parasitics never showed it near the limit.

2 Trials
========

Every trial started from the routed database of run 3 (same placement and
tree). The figures are those of the trial's own extraction at the slow
corner, which read the same -8.0 ps, +8.3 ps and 46 slew misses as
sign-off on the unrepaired tile.

=========================================================  ============  ========  ===========================
Trial                                                      Setup         Hold      Result
=========================================================  ============  ========  ===========================
Repair, then route the changed nets over a routed          n/a           n/a       370,000 router markers,
database read from disk                                                            connectivity break, crash
Repair, then route the whole tile again                    -19.8 ps      +10.0 ps  a full reroute moves paths
Route, repair in the same session, route incrementally     -38.0 ps      +10.0 ps  slew repair built a chain
  (slew repair only)                                                               of two BUFx24 on the net
Same, fanout limit 32 in the repair                        not finished  n/a       1,234 cells added, stopped
Same, fanout limit 64 in the repair                        -66.2 ps      +10.1 ps  33 slew misses after round 1
Fanout trees at placement (limit 64), then route           +8.9 ps       +7.9 ps   no repair needed
=========================================================  ============  ========  ===========================

The incremental trials extracted the routed tile in the session that then
routed it again. extract_parasitics drops the router's patches from the
wires of its session, so the next route met thousands of minimum-area and
corner-spacing markers and rerouted far more than the repaired nets, which
explains most of their loss. The database written after such an
extraction also lacked the patches: the sign-off run of the last trial
failed routing (Corner_Spacing and Min_Area on M2 to M5), drc (M2.S.6,
M3.S.6, V1.M2.EN.2) and lvs (5 M2 patches of the database missing from the
GDS), while slack, electrical and clocks passed.

3 Fix
=====

- The placement hook (``flow/midge_lane/place.tcl``) sets a fanout limit
  of 64 and repairs, so the 16 nets over it get branches placed by their
  loads before the tree is built (40 buffers, 19 cells resized).
- Detailed routing runs in ``flow/common/route_eco.tcl``. After the route,
  the database is written and extracted in a session of its own. While
  setup, hold, slew or capacitance misses remain (three rounds at most), the
  route session repairs them on the extracted wires, legalizes the new and
  resized cells only, and routes again, rerouting only the changed nets.
  The flow then places the fillers.

4 Results
=========

Tile run 4 extracted in the route session and wrote its database after
that extraction. Its sign-off run passed slack (30 of 30), electrical,
clocks, sdc, ir and every functional check, and failed routing, drc and lvs
on the missing patches. Tile run 5 is the same flow with the extraction in
a session of its own, and routed to the same wires: its LEF and its three
Liberty views equal those of run 4 byte for byte.

===========================  ===============  ==============================
Figure                       Tile run 3       Tile run 5
===========================  ===============  ==============================
Setup, SS (sign-off)         -8.0 ps          +8.9 ps
Hold (sign-off)              +8.3 ps          +7.9 ps
Slew misses (FF)             46               0
Repair rounds after route    none             none needed
Cell area, utilization       4,864 um2, 58.91%  4,870 um2, 58.98%
Power at the workload        18.7 mW          18.7 mW
Sign-off verdict             OPEN             PASS (28 passed)
===========================  ===============  ==============================

.. code-block:: text

   signoff run signoff/midge_lane.toml -j 6 --record --out build/signoff/midge_lane
   SIGNOFF PASS midge_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Utilization stands 0.02 points inside the 1 point tolerance. Not tried:
recovering area from hold buffers (738 at the tree) or oversized cells.
