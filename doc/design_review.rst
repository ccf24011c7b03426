.. ============================================================================
.. design_review.rst  Findings against the plan and their fixes
.. ============================================================================

=======================
Midge-DSP design review
=======================

1 Method
========

The plan was reviewed before design work by reviewers who had the statement
of work and the plan only. Each finding is a concrete failing case, worked
through the plan step by step. A second set of cases was raised later from
the plan and the requirements, without simulation. Each finding below names
the fix now in the specification and the bench run or flow check that covers
it. Bench runs are named by their plusargs.

2 Findings
==========

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - A request held across a core reset reaches lane 7 while its reset register is still asserted. A read hangs and a write is lost.
     - Every lane has the same number of reset stages, and the sequencer is released one edge after the tiles (specification, section 2.3).
     - Top bench, +test=core_reset: a read and a write of lane 7 held across a core reset.
   * - R2
     - High
     - A core reset inside the acknowledge window returns zero read data as a success.
     - The core end of the crossing is cleared only while the synchronized request is low.
     - Top bench, +test=core_reset: a core reset in each cycle of a read and of a write.
   * - R3
     - High
     - Registers behind clock gates are never reset, so phase_code stays at 255 from an all-ones start.
     - Every gate enable includes the reset.
     - Gate-level simulation from all ones and random starts, and the four-state reset simulation.
   * - R4
     - Medium
     - A management reset cuts a response and corrupts the next one, and a byte is accepted in reset.
     - Both stream peers are reset with rst_mgmt_n, a cut request is discarded, and ready falls at the edge that enters reset.
     - Top bench, +test=mgmt_reset: a reset in every byte of a request and of a response, then an access in the first cycle after.
   * - R5
     - Medium
     - The centroid rule freezes adaptation once the window is narrowed below the current moment.
     - A step is applied when the new moment is in the window or no larger than the old one, and the refusal counter saturates.
     - Tile bench, +test=centroid (the window is narrowed below the moment and the moment returns).
   * - R6
     - Medium
     - The loop latency cannot be measured in the workload run.
     - A run of its own, with gains at which one word moves phase_code by a step.
     - Tile bench and top bench, +test=latency.
   * - R7
     - Medium
     - The mu compensation assumes ADC values that the block cannot know.
     - CODE_STEP and CODE_LATENCY are per-lane registers with stated ranges.
     - Tile bench, +test=code_latency_short and +test=code_latency_long, top bench +test=adc_params, and the loop analysis over both ranges.
   * - R8
     - Medium
     - The MSE mean and its count cannot be read as a pair.
     - Reading the mean captures the count into a shadow register.
     - Top bench, +test=mse, at the fastest setting.
   * - R9
     - High
     - The die sits on the edge of the bump grid and loses a bump column or row.
     - The die is fixed at 600 x 150 um with 36 bumps whose pads lie 17 um inside the edges.
     - Floorplan check: die size and bump count.
   * - R10
     - Medium
     - A tile outline set from synthesis leaves no room for growth.
     - The outline is set from a trial run through clock tree synthesis.
     - Runs record of the tile trial run, and the floorplan check.

The cases raised later are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - High
     - An asynchronous reset assertion just before an edge clears some request fields but not the request, and the core writes a wrong register.
     - Each reset synchronizer is followed by two plain flip-flops, so every synchronous reset enters at one edge. The core also copies the fields once it sees the request.
     - Top bench, +test=mgmt_reset: a write to lane 5 with the reset asserted just before the edge, then every register read back.
   * - C2
     - High
     - The drop along tile M6 between top M7 straps is in neither level's share, so both levels can pass while the sum exceeds 3%.
     - A static IR run on the joined top and tile grids, fed from the bumps, with each cell's own current at 1.25 times peak, held to 3% per rail.
     - Joined-grid IR run (make joined-ir) of release run 2 on top run 5 and tile run 7: VDD 1.36% and VSS 1.11% at 1.25 times peak, against 3%. Closed. Release run 3 (top run 6, tile run 8): VDD 1.34% and VSS 1.09%.

The plan of the release 1.2 timing loop ECO was reviewed once by a reviewer
who had the statement of work and the plan only, before the ECO's design
work. Its findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - High
     - The tile routed at 58.98% of its core against 58% within 1 point, so about 1.6 um2 remain, and a sign-side interpolator needs about 7 um2 of flip-flops alone.
     - Candidates are judged by area as well as lock, and the ECO recovers area on the frozen database from the hold chains of the ADC inputs (timing loop ECO, section 4).
     - Floorplan check (utilization) on the ECO'd tile, and the net cell area of the tile ECO's sign-off run.
   * - E2
     - High
     - The tile is synthesized flat, so gates and nets carry running numbers that a patched module shifts, and a cell joined by net name lands on an unrelated net.
     - The ECO is cut at register and port names. Endpoints are compared by function under random vectors, the cones that differ are copied with the prefix eco1_, old cones are removed back to shared fan-in, and the routed repair stage repairs fanout on nets that gained loads; from tile ECO run 3 on, the new cones are repaired for setup and slew before the first route (timing loop ECO, section 5).
     - equiv and structure checks of signoff/midge_lane_eco1.toml, and its size figures against the cut report.
   * - E3
     - High
     - The workload run steps the code down every 25 cycles at +100 ppm, so a changed loop changes the outputs that the frozen expectations hold, and no sign-off can pass.
     - The model change is a patch of the ECO, and the copy's model writes the expectations of every tile and top run again. build/eco1/changed_runs.txt lists the changed runs.
     - Bench checks of both ECO configurations, and the frozen bench on release 1.1 in CI.
   * - E4
     - High
     - A false lock near -22/64 UI follows LMS adapting during acquisition, which none of the phase-split candidates touches.
     - LMS adapting during acquisition is separated as a cause in the model (LMS held), and the fix holds LMS in hardware for 895 cycles after reset.
     - Record of the lock misses by cause, the model grid of the timing loop ECO (section 3.3), and the patched benches' lock runs.
   * - E5
     - Medium
     - A top configuration that keeps designs/midge.json simulates the frozen loop and finds release 1.1's tile run, so its levels check fails.
     - signoff/midge_eco1.toml points design at the patched top design and names the tile ECO's report for its levels check.
     - Levels check of signoff/midge_eco1.toml.

The plan of the fix itself (timing loop ECO) was reviewed once more, before
its RTL, by a reviewer who had the statement of work and that plan only.
Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - High
     - The grid target is missed (541 of 558 points in the reviewed plan), and the plan sets up no pending entry, record of attempts or note that the target is unmet.
     - loop_stability stays in signoff/pending with the best figure (539 of 558) and its causes. The attempts are recorded in the timing loop ECO (section 3.3), and the README states that the lock target is not met.
     - signoff/pending, the record of lock misses by cause, and the README.
   * - F2
     - High
     - The window moves at FREQ 16 (about 39 ppm) and back at the same level, so noise near the threshold toggles it, and no offset between 0 and 100 ppm is run.
     - The window returns only within FREQ 8, with window_low as the state, so no flip-flop is added. Offsets of 20 to 80 ppm are run.
     - Model runs at 20, 30, 40, 60 and 80 ppm (timing loop ECO, section 3.3). At 40 ppm 55 of 60 points lock against 57 in release 1.1, which stays listed.
   * - F3
     - High
     - A new flip-flop clocked from the nearest register's leaf may land on a gated clock and stop.
     - A new flip-flop takes the leaf of the nearest register that the patched netlist clocks from the same net, the same clock gate or the free clock.
     - Gate-level runs of the tile ECO's sign-off (LMS resumes after the hold in the lock runs), and the scan shift simulation of the ECO'd tile and top.
   * - F4
     - High
     - One delay cell in place of two or three BUFx2 at each ADC input may miss hold at FF, setup at SS or slew.
     - The routed repair stage repairs any miss on the extracted wires, and the sign-off of the ECO'd tile judges them.
     - Slack and electrical checks of signoff/midge_lane_eco1.toml (tile ECO run 3: setup +5.3 ps, hold +10.1 ps, worst slew 299.3 ps, on the inverted LMS reset that the new cones reuse), and the sign-off utilization (58.99%).
   * - F5
     - Medium
     - A net that differs only for rare values (settle at 895) can pass 4,096 random vectors and be reused.
     - The cut compares values under random vectors (16,384 in tile ECO run 1, 262,144 from run 2 on), and equiv proves the ECO'd netlist against the patched synthesis, so a wrong reuse fails sign-off.
     - equiv of signoff/midge_lane_eco1.toml. In tile ECO run 1 it found one such net, at lms.refused_pending. With 262,144 vectors the cut builds that register's cone, and equiv, rtl and gatesim pass on tile ECO run 3.
   * - F6
     - Medium
     - The frozen wires survive only if the routed repair stage runs in the session that routed again, and a re-route that differs has no fallback.
     - tile_route.tcl runs the frozen route, the cut and the routed repair stage in one session. make stops when the re-route differs from the frozen route in any net.
     - The comparison in make eco-lane-route (0 of 37,016 nets differ in tile ECO runs 1 and 3).
   * - F7
     - Medium
     - A hold that restarts on writes of CODE_STEP or CODE_LATENCY can last for ever under repeated writes, and its other triggers are unspecified.
     - The hold follows reset alone. Tap writes act as in release 1.1, and the accumulators are unchanged when the hold ends (specification, section 3.9).
     - Tile bench +test=lock_rewrite (writes of CODE_STEP, CODE_LATENCY, KP and KI in mid-traffic, then lock again).
   * - F8
     - Medium
     - window_low + STEP + 1 overflows a 5-bit compare, (L + 3) wraps for L of 29 to 31, and CODE_LATENCY 0 is not run.
     - The bounds are formed and compared in 10 bits signed, and (L + 3) in 6 bits. CODE_STEP 0 acts as 1, as in release 1.1.
     - Every tile and top bench run compares the RTL with the model at every edge. CODE_LATENCY 0 with drift was run on the model (record Model grid on new seeds): it locks at neither offset in either release and stays listed. CODE_STEP 7 to 15 with drift was run on the model too: release 1.2 locks 506 of 837 points against 289, but 156 against 227 at +100 ppm, which stays listed.
   * - F9
     - Medium
     - The hold length rests on a difference of 2 points on three seeds.
     - The length is the shortest that leaves the workload run without a wrong decision (767 and 895 do, 511 does not), and 895 locked more points than 767.
     - Model grid and workload run (timing loop ECO, section 3.3). On three seeds that no earlier run used, the fix with the hold of 895 locks 544 of 558 points against 441 for release 1.1 (record Model grid on new seeds); other hold lengths were not run on them.
   * - F10
     - Low
     - Exceptions that treat register outputs as static would hide the new paths.
     - The tile's constraints have no exception, only case analysis on scan_en, so every new path is timed.
     - sdc, constrained and exceptions checks of signoff/midge_lane_eco1.toml.

3 Sound items
=============

The review found these parts of the plan sound: the 11-cycle tile loop (13
at the top pins), the stage budget at the slow corner, the word-boundary
handling without an added cycle, the port budgets, the clock insertion split
(300 + 245 ps), the IR shares at peak (0.6% and 1.8%), the pin counts against
the edge lengths and the tile reset length.
