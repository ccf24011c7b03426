.. ============================================================================
.. release_run4.rst  Release 1.2 from a clean checkout
.. ============================================================================

=====================================
Release run 4
=====================================

Release run 4 is ``make signoff`` on a fresh clone of commit b85064e with
an empty build folder and the locked files beside the clone, run as
``taskset -c 6-11 make signoff MIDGE_CPUS=6-14`` with the Makefile's
default threads (6 for the tile and its ECO, 12 for the top), so that it
kept off the CPUs of the tile ECO runs made beside it. It rebuilt release
1.1's tile and top from RTL to their views, ran the sign-off command and
the own checks on both, then made the timing loop ECO of both levels and
ran the same checks on the ECO'd levels.

1 Commits
=========

The clone started at b85064e. While it built release 1.1, the ECO's area
recovery and the cut's repair before the first route were changed and
tile ECO run 3 was made in the working checkout (record Timing loop ECO on
the routed tile, sections 7 to 9). The clone was moved forward to ca08ba5
and then ddd8a1e while it built the top, before its sign-off checks and
its ECO stages began. The commits after b85064e change the ECO's flow
scripts (flow/eco), the committed ECO views, the pending list, documents
and records; none of them is an input of a release 1.1 stage, and every
release 1.1 stage printed the input hash of release run 3 (tile synthesis
35290bfafdc1361f, for one).

The tile ECO stages (``make eco-lane-views``) were started by hand in the
clone, on CPUs 0 to 5, once the clone's tile was built, so that they ran
beside the top's build and release 1.1's checks. The shell of ``make
signoff``'s recipe was stopped (SIGSTOP) during release 1.1's checks, so
that its ECO step could not start while they ran, and let go on once they
had ended, before those checks ended, so the stop delayed nothing. Its
``make eco`` found the tile's ECO stages done by their input hashes and
built the top's ECO.

2 Release 1.1, rebuilt
======================

.. code-block:: text

   pass  signoff_midge_lane      489 s  SIGNOFF PASS midge_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   pass  signoff_midge          1834 s  SIGNOFF PASS midge: 30 passed; not applicable: frozen, antenna, faults, record
   pass  scan_midge_lane          42 s  SCAN PASS tile: 4 chains, 2828 of 2828 scan flip-flops traced
   pass  scan_midge              146 s  SCAN PASS top: 37 chains, 26685 of 26685 scan flip-flops traced
   pass  fourstate                 6 s  FOURSTATE PASS: control outputs known in 200 cycles after reset
   pass  flat_timing_midge       857 s  FLAT TIMING PASS
   pass  floorplan_midge_lane      1 s  FLOORPLAN PASS
   pass  floorplan_midge           1 s  FLOORPLAN PASS
   pass  clocks_midge_lane        21 s  CLOCKS PASS midge_lane
   pass  clocks_midge             15 s  CLOCKS PASS midge
   pass  ir_midge_lane             5 s  IR PASS midge_lane
   pass  ir_midge                  1 s  IR PASS midge
   pass  joined_ir               494 s  JOINED IR PASS

The rebuilt LEF and Liberty views of both levels are byte-equal to those
committed in ``views/``, and the sign-off figures equal release run 3's:
tile setup +8.9 ps, hold +7.9 ps, 18.67 mW, 58.98%; top setup +77.0 ps,
hold +10.0 ps, 162.47 mW, drop 1.05%.

3 Release 1.2, the ECO
======================

The tile ECO in the clone printed the lines of tile ECO run 3, from the cut
to the final figures (setup +5.3 ps, hold +10.1 ps), and its re-run of the
frozen route equalled the frozen route in all 37,016 nets. The ECO views
of both levels (LEF and Liberty at three corners) are byte-equal to those
committed from tile ECO run 3 in ``views/eco1``.

.. code-block:: text

   pass  scan_midge_lane          46 s  SCAN PASS tile: 4 chains, 2843 of 2843 scan flip-flops traced
   pass  scan_midge              165 s  SCAN PASS top: 37 chains, 26805 of 26805 scan flip-flops traced
   pass  fourstate                 5 s  FOURSTATE PASS: control outputs known in 200 cycles after reset
   pass  flat_timing_midge       894 s  FLAT TIMING PASS
   pass  floorplan_midge_lane      1 s  FLOORPLAN PASS
   pass  floorplan_midge           1 s  FLOORPLAN PASS
   pass  clocks_midge_lane        18 s  CLOCKS PASS midge_lane
   pass  clocks_midge             14 s  CLOCKS PASS midge
   pass  ir_midge_lane             5 s  IR PASS midge_lane
   pass  ir_midge                  1 s  IR PASS midge
   pass  joined_ir               411 s  JOINED IR PASS
   FAIL  signoff_midge_lane      552 s  SIGNOFF OPEN midge_lane_eco1 (not signed off): 28 passed; open: goals
   FAIL  signoff_midge          1955 s  SIGNOFF OPEN midge_eco1 (not signed off): 30 passed; open: levels

``make signoff`` ended with 13 passed, 0 failed on release 1.1 and 11
passed, 2 failed on release 1.2, and exit status 1, about five hours after
it began (11:50 to 16:53 by the clock of the machine). The two failures are
the SIGNOFF OPEN verdicts, which the target counts as failed. The own
checks on the ECO'd levels read:

- flat timing: func SS setup +5.3 ps, hold +24.8 ps; func FF hold +10.0 ps;
  shift passes at SS and FF;
- tile: utilization 58.99%, SLVT 13.4% of 37,196 cells, clock insertion
  235.5 to 268.2 ps at SS over 2,843 registers;
- top: SLVT 11.9% of 20,842 cells, insertion 356.4 to 473.9 ps;
- drop at 1.25 x peak: tile VDD 0.374%, VSS 0.355%; top VDD 1.249%, VSS
  1.329%; joined grid VDD 1.313% in lane 7, VSS 1.074% in lane 2.

4 Release bars
==============

``signoff run --release`` ran on all four configurations, each with its
own output folder: release 1.1's two on this run's build (clone at
ddd8a1e), and the two ECO configurations on tile ECO run 3's build in the
working checkout, whose views the clone rebuilt byte for byte.

.. code-block:: text

   signoff run signoff/midge_lane.toml --release -j 6 --out build/signoff_release/midge_lane
   SIGNOFF PASS midge_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   signoff run signoff/midge.toml --release -j 6 -D tile_views=build/midge_lane/views --out build/signoff_release/midge
   SIGNOFF PASS midge: 31 passed; not applicable: frozen, antenna, faults
   signoff run signoff/midge_lane_eco1.toml --release -j 3 --out build/signoff_release/midge_lane_eco1
   SIGNOFF FAIL midge_lane_eco1 (not signed off): 29 passed; failed: goals; not applicable: macros, antenna, levels, faults
   signoff run signoff/midge_eco1.toml --release -j 3 --out build/signoff_release/midge_eco1
   SIGNOFF FAIL midge_eco1 (not signed off): 31 passed; failed: levels; not applicable: antenna, faults

Release 1.1 passes the release bars again. Release 1.2 fails them on the
tile ECO's goal of rerouted nets (4,377 against 3,400), which the release
bars do not let stand as pending, and on the top's levels check, which
reads the tile's verdict. ``runs/signoff.csv``, written with --record by
this run's sign-off runs, equals the committed one.

5 Not checked
=============

Release 1.1 was not rebuilt from its own commit 3f13db7 in this run, but
at b85064e and later, where every release 1.1 stage has the input hash of
release run 3 and the views come out byte-equal. No commit is tagged v1.2,
since release 1.2 is not signed off.
