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

![Routed top (top run 3), eight tiles along the south edge](runs/midge_route.png)

The latest whole build is release run 1: `make signoff` on a fresh clone of
commit 347bcf7 with an empty build folder. It passed 12 of its 13 checks.
The lane tile ends SIGNOFF PASS (tile run 6, 27 passed), and flat timing
of the whole block now passes at SS and FF in both modes. The top (top run
4) ends SIGNOFF FAIL on one pin over the slew limit (323.4 ps against
320 ps), left by the last round of its routed repair. The fix (commit
622dc0b) has not been run yet, so the block is not signed off and release
1.0 has not been made. The open items are listed below and in
`signoff/pending`. The runs are recorded in `runs/`.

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
Each figure names the run behind it (records in `runs/`). Release run 1 is
`make signoff` on a fresh clone of commit 347bcf7; its tile is tile run 6,
which repeats tile run 5, and its top is top run 4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile throughput | 25 symbols per cycle | 25.00 | tile bench `+test=workload` |
| Top throughput | 200 symbols per cycle | 200.00 | top bench `+test=workload` |
| Timing loop, tile pins | at most 13 cycles | 11 | tile bench `+test=latency` |
| Timing loop, top pins | at most 17 cycles | 13 | top bench `+test=latency` |
| Coverage, lines and branches | at least 90% | tile 99.0% and 98.5%, top 100% and 100% | sign-off coverage, release run 1 |
| Mutants | 26 of 30, 14 of 20 | tile 29/30, 20/20; top 29/30, 20/20 | sign-off mutants, release run 1 |
| Tile cells | ceiling 56,000 | 37,255 (synthesis), 37,108 placed | sign-off size, release run 1 |
| Top cells of its own | ceiling 24,000 (synthesis) | 16,916 (synthesis), 25,876 placed | sign-off size, release run 1 |
| Tile setup and hold, SS and FF | 0 ps | setup +8.9 ps, hold +7.9 ps | sign-off slack, release run 1 |
| Top setup and hold, SS and FF | 0 ps | setup +106.6 ps, hold +6.8 ps | sign-off slack, release run 1 |
| Slew at SS, top | 320 ps | one pin at 323.4 ps (wire2328/A), open | sign-off electrical, release run 1 |
| Top clock pin slew at TT, port skew | 60 ps, 47 ps | 35.4 ps, 21.3 ps | sign-off clocks, release run 1 |
| Flat timing of the whole block | 0 ps in both modes at SS and FF | func SS setup +8.9 ps, hold +7.9 ps at FF; shift passes | tests/flat_timing/run.sh top, release run 1 |
| Tile utilization | 58% within 1 point | 58.98% of the core | floorplan check, release run 1 |
| SLVT share | at most 25% of cells | tile 13.1%, top 9.8% | tests/check_clocks.tcl, release run 1 |
| Clock insertion, tile | at most 350 ps | 236 to 267 ps at SS | tests/check_clocks.tcl, release run 1 |
| Clock insertion, top pin to every register | at most 595 ps | 386 to 476 ps at SS, tile registers included | tests/check_clocks.tcl, release run 1 |
| Channels between tiles | at most 10 um | 4.32 um | floorplan check, top run 2 |
| Static IR drop at peak, tile | 0.6% | 0.32% (sign-off ir) | release run 1 |
| Static IR drop at peak, top | 1.8% | 1.11% (sign-off ir, 54 bump points a rail) | release run 1 |
| Static IR drop at 1.25 x peak, each level | tile 0.75%, top 2.25% | tile VDD 0.40%, VSS 0.37%; top VDD 1.31%, VSS 1.39% | tests/ir/ir_map.py, release run 1 |
| Joined-grid IR (design review C2) | 3% at 1.25 x peak | VDD 1.36% in lane 7, VSS 1.12% in the south strip | make joined-ir, release run 1 |
| Peak power | none | 164.0 mW (tile 18.7 mW) | sign-off power, release run 1 |
| Scan chains | at most 1,000 flops | tile 4 x 707; top 37 chains, 26,685 flops traced | tests/scan/run.sh, release run 1 |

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
Each Liberty view sets `default_max_transition` to the smallest default of
its corner's cell libraries (320 ps), since the timing model carries no
slew limit of its own.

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

Each stands in `signoff/pending` with its figure.

- `midge:electrical:slew/*`: one pin of top run 4 over the slew limit at SS, wire2328/A at 323.4 ps, driven by an HB1xp67 over 87 um. The routed repair script loaded no don't-use list and ran out of rounds. From commit 622dc0b it sets the list and allows five rounds; that commit has not been built.
- `loop_stability`: a start-up order (LMS off until the loop has locked, slicer level 28) locked at +100 and -100 ppm in every RTL bench run (integration notes, section on start-up); the model grid still false-locks or misses at -100 ppm for some CODE_STEP and CODE_LATENCY pairs and for latencies of 24 and more.
- `top_hold_buffers`: 6,955 of top run 4's 25,863 placed cells are hold buffers (top run 3: 6,998, 4,893 of them at the ADC inputs), from the inputs' zero minimum delay against the mean arrival with 5% derates on a 435 ps insertion; not reduced.

Release 1.0 waits for a release run in which both levels read SIGNOFF PASS.
