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

Both levels are signed off by the sign-off command. The lane tile's whole
run (tile run 5) ends SIGNOFF PASS with 28 passed, and the top's (top run
3, built by make on the final tile views) ends SIGNOFF PASS with 30 passed,
both in the func and shift modes at every corner. The project's own flat
timing of the whole block still fails by 12.2 ps on one functional scan-in
path, and a few items stay open; they are listed below and in
`signoff/pending`. Release 1.0 has not been made. The runs are recorded in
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
the fifth routed tile and its sign-off run; "top run 3" is the third routed
top and its sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile throughput | 25 symbols per cycle | 25.00 | tile bench `+test=workload` |
| Top throughput | 200 symbols per cycle | 200.00 | top bench `+test=workload` |
| Timing loop, tile pins | at most 13 cycles | 11 | tile bench `+test=latency` |
| Timing loop, top pins | at most 17 cycles | 13 | top bench `+test=latency` |
| Coverage, lines and branches | at least 90% | tile 99.0% and 98.5%, top 100% and 100% | sign-off coverage, tile run 5, top run 3 |
| Mutants | 26 of 30, 14 of 20 | tile 29/30, 20/20; top 29/30, 20/20 | sign-off mutants |
| Tile cells | ceiling 56,000 | 37,255 (synthesis) | sign-off size, tile run 5 |
| Top cells of its own | ceiling 24,000 (synthesis) | 16,916 (synthesis), 25,873 placed | sign-off size, top run 3 |
| Tile setup and hold, SS and FF | 0 ps | setup +8.9 ps, hold +7.9 ps | sign-off slack, tile run 5 |
| Top setup and hold, SS and FF | 0 ps | setup +76.8 ps, hold +9.7 ps | sign-off slack, top run 3 |
| Top clock pin slew at TT, port skew | 60 ps, 47 ps | 33.4 ps, 21.2 ps | sign-off clocks, top run 3 |
| Flat timing of the whole block | 0 ps in both modes at SS and FF | func SS setup -12.2 ps (scan_in[29] into lane 7); func FF, shift SS and FF pass | tests/flat_timing/run.sh top, top run 3 with tile run 5 |
| Tile utilization | 58% within 1 point | 58.98% of the core | floorplan check, tile run 5 |
| SLVT share | at most 25% of cells | tile 13.1% (run 5), top 9.6% (run 3) | tests/check_clocks.tcl |
| Clock insertion, tile | at most 350 ps | 236 to 267 ps at SS | tests/check_clocks.tcl, tile run 5 |
| Clock insertion, top pin to every register | at most 595 ps | 390 to 487 ps at SS, tile registers included | tests/check_clocks.tcl, top run 3 |
| Channels between tiles | at most 10 um | 4.32 um | floorplan check, top run 2 |
| Static IR drop at peak, tile | 0.6% | 0.32% (sign-off ir) | tile run 5 |
| Static IR drop at peak, top | 1.8% | 1.07% (sign-off ir, 54 bump points a rail) | top run 3 |
| Static IR drop at 1.25 x peak, each level | tile 0.75%, top 2.25% | tile VDD 0.40%, VSS 0.37% (run 5); top VDD 1.22%, VSS 1.34% (run 3) | tests/ir/ir_map.py |
| Joined-grid IR (design review C2) | 3% at 1.25 x peak | VDD 1.36% in lane 7, VSS 1.11% in lane 2 (old grid: 1.95% and 1.35%) | make joined-ir, top run 3 with tile run 5 |
| Scan chains | at most 1,000 flops | tile 4 x 707; top 37 chains, 26,685 flops traced | tests/scan/run.sh, tile run 5, top run 3 |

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

Each stands in `signoff/pending` with its figure.

- `loop_stability`: a start-up order (LMS off until the loop has locked, slicer level 28) locked at +100 and -100 ppm in every RTL bench run (integration notes, section on start-up); the model grid still false-locks or misses at -100 ppm for some CODE_STEP and CODE_LATENCY pairs and for latencies of 24 and more.
- `flat_timing`: flat timing of top run 3 with tile run 5 fails at func SS by 12.2 ps on scan_in[29] into lane 7, and reads up to 703 ps of slew at the tiles' scan-in hold buffers behind long top wires, since the tile views carry no input slew limit; func FF and both shift sessions pass.
- `top_hold_buffers`: 6,998 of top run 3's 25,860 placed cells are hold buffers, 4,893 at the ADC inputs, from the inputs' zero minimum delay against the mean arrival with 5% derates on a 435 ps insertion; not reduced.
