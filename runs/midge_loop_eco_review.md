# Review of the timing loop ECO plan (release 1.2)

This review uses the statement of work and the plan only, and no tool was run. FREQ 16 is 2^20 / 2^24 = 0.0625 mu units a cycle, about 39 ppm.

## Findings

### F1 (high) The grid target is missed and its fallback is not set up

**Case.** The plan reaches 541 of 558 points and no candidate locks the grid. The statement of work then requires a pending entry with best figure and cause, three well-founded attempts on record, and a README saying the design is not signed off. The plan has none of these. The ECO sign-off files name no targets of their own (grid lock, loop cycles) and no [frozen] table. The specification is not updated, although the LMS hold and the pause of REJECT_COUNT are visible at the registers.

**Fix.** Measure grid lock with a project script, list it as pending at 541/558 with the causes of the 17 points, complete both sign-off files and update doc/interface.rst.

**Test.** `make signoff` shows the pending key with the figure of the runs record.

### F2 (high) The window switch at FREQ 16 is untested and has no hysteresis

**Case.** The grid runs only 0 and ±100 ppm. At +40 ppm, STEP 6 and L 31, window_low is 8. A down step is decided at ri below 8, mu falls 2.0 during the latency to 6, and is 12 after the step lands (3 to 9 at +100 ppm). Mu then sits mostly between 8 and 12, against the plan's eye that is open to 8 and closed from 16. At +38 ppm the window stays at 0 and mu falls 1.9 below 0, the clamp of release 1.1. Noise on f near the threshold toggles window_low between 0 and 8, and with STEP 1 each toggle issues about 7 code steps.

**Fix.** Derive the lead from FREQ × L / 256, or at least add hysteresis (enter at 16, leave below 8).

**Test.** The grid at ±20, ±38, ±40, ±60 and ±80 ppm, and a slow offset ramp through 39 ppm counting code reversals.

### F3 (high) New flip-flops can land on a gated clock

**Case.** Each new flip-flop takes the leaf of the nearest register. settle sits next to the LMS accumulators. If their clock gate's enable now includes the end of the hold, settle stops, the hold never ends and LMS never runs. The added flip-flops also lengthen scan chains that the top expects.

**Fix.** Use the clock net or gate that the patched synthesis netlist gives each flip-flop, and update the scan description.

**Test.** A gate-level run in which LMS resumes 895 cycles after a CODE_STEP write, and the scan shift simulation of tile and top.

### F4 (high) The hold-chain replacement is unproven and frees area in the wrong place

**Case.** No per-bit figure shows that one HB3xp67 or HB4xp67 meets hold at FF where the repair of release 1.1 needed two or three BUFx2. Hold cells are slow at SS, and with ADC words at 380 ps about 533 ps remain to the first register, with no stage to spare. The weaker xp67 output raises slew on the bus fanout. Any buffer the repair adds back eats a margin of 1.6 + 14.1 - 13.5 = 2.2 um2. The freed sites lie at the south edge, while the new cells go into the dense center.

**Fix.** Choose the cell per bit from the frozen parasitics at both corners, keep chains where none fits, and name a second area source.

**Test.** ECO sign-off setup, hold and slew at the ADC inputs, and the CI utilization check at 59.0% or less.

### F5 (medium) Random vectors do not prove that a reused net is equal

**Case.** A net that differs only when settle is 895 escapes 4,096 vectors with probability (1 - 1/1024)^4096, about 1.8%, and one that differs only inside the FREQ band about 13%. If no internal net of the sat32 adder or the LMS update matches, the copied cones exceed 13.5 um2.

**Fix.** Prove each match with a SAT check before reuse, and stop when copied area exceeds the margin.

**Test.** Equivalence of the ECO netlist against the patched synthesis netlist.

### F6 (medium) The route depends on session state

**Case.** The plan states that a database read from disk is routed in full. route_eco.tcl is a separate stage, so unless it shares the session of step 3 every net is routed again. A re-run that differs from 5_2_route.odb stops make with no fallback.

**Fix.** Run the re-route, cut.tcl and route_eco.tcl in one session, and state a fallback.

**Test.** Nets with changed wires equal the changed-net list.

### F7 (medium) The hold misses some acquisitions and can last forever

**Case.** settle clears only on a write strobe. A reset of the register domain alone, a loop re-enable or a FREQ write starts an acquisition with LMS running, the cause of 44 runs. Rewrites more often than every 895 cycles hold LMS forever. The accumulators at hold end, a write in the cycle settle reaches 895 and tap writes during the hold are unspecified.

**Fix.** Clear settle on every event that restarts acquisition, clear the accumulators during the hold, and specify each outcome.

**Test.** Each reset alone in mid-traffic, a loop re-enable at -100 ppm, a write in the cycle settle reaches 895, and an access right after each reset.

### F8 (medium) Widths, signs and settings outside the grid

**Case.** window_low + STEP + 1 reaches 16 with STEP 7, which wraps to -16 in 5 bits, so the code steps up every cycle. An unsigned STEP makes the compare unsigned, and -3 reads as 29. (L + 3) in 5 bits wraps to 0 for L 29 to 31. With CODE_STEP 0 a step leaves r unchanged, so the code moves every cycle while mu does not compensate. CODE_LATENCY 0 is not run.

**Fix.** A 7-bit signed threshold with explicit casts, and CODE_STEP 0 defined as no code step.

**Test.** RTL and netlist runs against the model for every window value, STEP 0 to 7 and L 0 and 29 to 31, with mutants on the constants.

### F9 (medium) The choice of 895 rests on noise

**Case.** 895 beats 1,023 by 2 of 558 points on three seeds. For STEP 1 at 0 ppm the window is unchanged (STEP + 1 = 2 × STEP), so those 5 runs change only through LMS timing. The bench result at 1,023 depends on where its check window starts.

**Fix.** Select on held-out seeds, and derive the check window from hold and acquisition time.

**Test.** The grid with five new seeds for the last three candidates.

### F10 (low) Constraints of the new paths

**Case.** The strobe into settle is a single-cycle path, and the LMS enable now toggles with fanout to every accumulator. Exceptions that treat register outputs as static would hide both. The fanout limit of 64 is not tied to the locked limits.

**Fix.** Register the end of the hold and review exceptions from midge_lane_regs.

**Test.** Timing reports from settle and the strobe, with no unconstrained endpoint.

## What the plan gets right

- The frozen release still builds, and the change is a patch on a copy.
- Causes are isolated one at a time, and 0.16 mu units a cycle matches 25 × 10^-4 × 64.
- The new registers add no stage, so the loop stays at 11 and 13 cycles against 13 and 17.
- Window values fit 5 bits signed, settle fits 10 bits, and the chain and area arithmetic is consistent.
- The tile is signed off before the top, which checks that the abstract is unchanged.
