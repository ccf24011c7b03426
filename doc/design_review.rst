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

3 Sound items
=============

The review found these parts of the plan sound: the 11-cycle tile loop (13
at the top pins), the stage budget at the slow corner, the word-boundary
handling without an added cycle, the port budgets, the clock insertion split
(300 + 245 ps), the IR shares at peak (0.6% and 1.8%), the pin counts against
the edge lengths and the tile reset length.
