# Midge-DSP

Midge-DSP is the line-side PAM4 receive equalizer and clock recovery of an
eight-lane 53.125 Gb/s optical module DSP, implemented in ASAP7 at
1.0625 GHz. Each lane interpolates 25 six-bit ADC samples per clock to the
recovered phase, equalizes them with a three-tap feedforward equalizer whose
taps adapt by sign-sign LMS, slices PAM4 decisions and steers its ADC clock
through a Mueller-Muller timing loop. The lane tile `midge_lane` is hardened
once and placed eight times in a row along the south edge of the 600 x 150 um
top `midge`, which also decodes CRC-protected configuration packets, keeps a
mean-square-error monitor per lane and registers the lane buses.

![Routed top, eight tiles along the south edge](runs/midge_route.png)

The design is **not signed off**. The lane tile signs off: its whole
sign-off run (tile run 5) ends SIGNOFF PASS in both modes at every corner.
The top has been rebuilt on the redesigned grid and the tile's final views
(top run 3); its last whole sign-off run is that of top run 2, which ended
SIGNOFF FAIL, so its items stay in `signoff/pending` with their figures
until top run 3 has been through sign-off. The runs are recorded in
`runs/`.

## RTL freeze

The RTL is frozen at commit 5891ec5, the last change to `rtl/`, and the
freeze is declared at the commit that carries this README. From here on an
RTL change needs a reason from a report, a review or a failing test.

| Level | Outline | Core | Utilization after routing |
|---|---|---|---|
| `midge_lane` | 64.8 x 129.6 um | 64.8 x 128.52 um | 58.98% of the core, 58% within 1 point (floorplan check, tile run 5) |
| `midge` | 600 x 150 um | 595.62 x 145.8 um | not a target |

## Targets and results

The table compares the specification's targets with the latest figures.
Each figure names the run behind it (records in `runs/`). "Tile run 5" is
the fifth routed tile and its sign-off run; "top run 2" is the routed top
of the last whole top sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile throughput | 25 symbols per cycle | 25.00 | tile bench `+test=workload` |
| Top throughput | 200 symbols per cycle | 200.00 | top bench `+test=workload` |
| Timing loop, tile pins | at most 13 cycles | 11 | tile bench `+test=latency` |
| Timing loop, top pins | at most 17 cycles | 13 | top bench `+test=latency` |
| Coverage, lines and branches | at least 90% | tile 99.0% and 98.5%, top 100% and 100% | sign-off coverage, tile run 5, top run 2 |
| Mutants | 26 of 30, 14 of 20 | tile 29/30, 20/20; top 29/30, 20/20 | sign-off mutants |
| Tile cells | ceiling 56,000 | 37,255 (synthesis) | sign-off size, tile run 5 |
| Top cells of its own | ceiling 24,000 (synthesis) | 16,916 (synthesis), 25,683 placed | sign-off size, top run 2 |
| Tile setup and hold, SS and FF | 0 ps | setup +8.9 ps, hold +7.9 ps | sign-off slack, tile run 5 |
| Top setup and hold | 0 ps | setup +110.0 ps; hold -62.0 ps at FF (160 endpoints) | sign-off slack, top run 2 |
| Tile utilization | 58% within 1 point | 58.98% of the core | floorplan check, tile run 5 |
| SLVT share | at most 25% of cells | tile 13.1% (run 5), top 9.7% (run 2) | tests/check_clocks.tcl |
| Clock insertion, tile | at most 350 ps | 236 to 267 ps at SS | tests/check_clocks.tcl, tile run 5 |
| Clock insertion, top pin to every register | at most 595 ps | 393 to 512 ps at SS, tile registers included | tests/check_clocks.tcl, top run 2 |
| Channels between tiles | at most 10 um | 4.32 um | floorplan check, top run 2 |
| Static IR drop at peak, tile | 0.6% | 0.32% (sign-off ir) | tile run 5 |
| Static IR drop at peak, top | 1.8% | 0.98% (sign-off ir, 54 bump points a rail) | top run 2 |
| Static IR drop at 1.25 x peak, each level | tile 0.75%, top 2.25% | tile VDD 0.40%, VSS 0.37% (run 5); top VDD 1.23%, VSS 1.18% (run 2) | tests/ir/ir_map.py |
| Joined-grid IR (design review C2) | 3% at 1.25 x peak | VDD 1.95% in lane 7, VSS 1.35% in lane 2 | make joined-ir, top run 2 with tile run 3 (old grid) |
| Scan chains | at most 1,000 flops | tile 4 x 707; top 37 chains, longest 974 | tests/scan/run.sh, both levels |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs:

- the lock, design, bench, mutant and coverage checks of the sign-off
  command at both levels;
- the tile flow through global placement, with its constraint, supply and
  chain checks, and the sign-off command's early run on it;
- the top's early run on its synthesized netlist;
- the four-state reset simulation;
- the floorplan check, the scan shift simulation and the clock and threshold
  check, each also run once on a damaged input on which it must fail.

The flow is ORFS driven by `make` with hook scripts in `flow/`: `make
lane-gds`, `make lane-views`, `make midge-gds`, `make midge-views` and so
on. A stage is redone when the content of its inputs changes. Detailed
routing of both levels runs in `flow/common/route_eco.tcl`: the routed block
is extracted in a session of its own and, while setup, hold, slew or
capacitance misses remain, repaired on the extracted wires and routed again
in the same session, where the router reroutes only the changed nets.

`make signoff` rebuilds both levels to their views, runs the sign-off
command on the tile and then on the top, runs the project's own checks, and
fails unless every check passes and both levels read SIGNOFF PASS. `make
handoff` collects each level's GDS, LEF, netlist, Liberty at SS, TT and FF,
SPEF (one extraction serves every corner) and both modes' constraints into
build/handoff. `make views-commit` copies the LEF and Liberty views into
`views/`, which each level's sign-off compares with the rebuilt ones.

Hand-off views are written by `make lane-views` (into build/midge_lane/views)
and `make midge-views` (build/midge/views): abstract LEF, netlist, SPEF,
constraints, GDS, and Liberty at the slow, typical and fast corners, each
corner in a session of its own and from constraints without driving cells.

The project's own checks, beside the sign-off command:

| Check | Command |
|---|---|
| Scan shift through every chain | `tests/scan/run.sh tile NETLIST`, `tests/scan/run.sh top TOP TILE` |
| Flat timing of the whole block | `tests/flat_timing/run.sh top` (or `tile`) |
| Four-state reset simulation | `tests/fourstate/run.sh OUT` |
| Floorplan and scan targets | `tests/check_floorplan.tcl` (CHECK_DB, CHECK_LEVEL, CHECK_CONFIG) |
| SLVT share and clock insertion | `tests/check_clocks.tcl` (CHECK_DB, CHECK_SPEF, CHECK_LIBS, CHECK_SDC, CHECK_LEVEL) |
| IR maps at 1.25 x peak | `tests/ir/ir_map.py LEVEL SIGNOFF_IR_FOLDER OUT [--other FOLDER]` |
| Joined-grid static drop | `make joined-ir` (tests/ir/joined.py, tests/ir/joined.tcl) |
| Pins and outline against the interface specification | `make handoff-check` (tests/handoff/compare_pins.py) |

Reports without a verdict: `tests/grid/grid_drc.sh` runs the kit's rule
deck on a floorplan's power grid in a window, and
`flow/common/cell_census.tcl` counts placed cells by the step that made
them.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenSTA (`sta`),
Yosys, Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `model/` | Bit-exact reference model, bench case generators, loop analysis |
| `tb/` | Tile and top benches |
| `tests/` | Bench cases (generated), own checks, CI script |
| `flow/` | Constraints by mode and flow scripts of both levels |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, verification, loop analysis, design review |
| `runs/` | Runs table, run records, layout pictures and IR maps |

## Open items

Each stands in `signoff/pending` with its figure. The top's rows are the
failures of top run 2; top run 3 removes their causes in the flow (grid,
strip leaves, routed repair, consistent tile views) but has not yet been
through a whole sign-off run.

- `midge:macros:lef/midge_lane`: top run 2 was built on the first routed tile's abstract, whose M1 and M2 rail stubs at the tile's east and west edges the final tile no longer has; top run 3 is built on the final tile views (LEF equal to the committed one).
- `midge:routing:rules/*`: 16 M3 spacing markers in top run 2's south strip, left by a detailed route stopped after six passes; the trial top on the redesigned grid routed with no violation.
- `midge:drc:rule/M9.W.5`: 24 markers in top run 2 from 6 um M9 straps; the redesigned grid has 1.5 um straps and read no marker on the deck in a window of the trial floorplan.
- `midge:drc:rule/V6.S.1-2-3`: 37,125 markers in top run 2 from the M2-to-M7 stacks without a cut pitch; the redesigned grid has no such stacks and read no V6.S marker on the deck in a window of the trial floorplan.
- `midge:lvs:shorts`: one VDD to VSS short in top run 2: the top was placed and routed on the first tile's abstract and merged with the third tile's GDS, whose rows sit one row further in, so 1,908 of 2,060 rail-end pin shapes changed net (record of the top grid); top run 3 takes LEF and GDS from one tile run.
- `midge:slack:hold/*`: hold at scan inputs in the north strip, from the monitors' gated registers to ungated ones: -35.5 ps at SS (26 endpoints), -51.8 ps at TT (81), -62.0 ps at FF (160).
- `midge:clocks:slew/*`: clock pin slew at TT 287 ps against 60 ps on 631 of 4,067 pins: the strip trunk leaves drive up to 80 registers each.
- `midge:clocks:port_skew/*`: 5 of 1,675 port registers (crossing/access_wdata in the west column) sit 83 to 91 ps from the mean arrival, against 47 ps.
- `midge:electrical:slew/*`: 6 pins over 320 ps at SS, worst 410 ps at place3930/A.
- `loop_stability`: a start-up order (LMS off until the loop has locked, slicer level 28) locked at +100 and -100 ppm in every RTL bench run (integration notes, section on start-up); the model grid still false-locks or misses at -100 ppm for some CODE_STEP and CODE_LATENCY pairs and for latencies of 24 and more.
- `flat_timing`: flat timing of top run 2 fails on hold (-35.5 ps at SS, -62.0 ps at FF at the top's scan inputs); the tile's setup miss is closed in tile run 5 and the reset ports now have input delays; to be run on top run 3.
- `top_trunk_rule`: top run 2's clock trunks were routed without a non-default rule; top run 3 puts its 196 trunk nets on the tree's rule.
- `top_route_passes`: top run 2's detailed route stopped after six passes at 22 violations; top run 3 routes with no cap on the passes, and the trial top on the new grid ended its first route with none.
