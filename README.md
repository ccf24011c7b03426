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

![Routed top (top run 6, release run 3), eight tiles along the south edge](runs/midge_route6.png)

Release 1.1 is signed off. It recovers three quarters of the top's hold
buffers at their cause, the ADC input registers' clock against the mean
arrival that the port budgets count from, and lowers the top's own power
by 1.60 mW, to 13.13 mW. Release run 3 ran `make signoff` on a fresh clone of
commit d01953b with an empty build folder. It rebuilt the tile (tile run
8) and the top (top run 6) from RTL to their views, and both levels read
SIGNOFF PASS with every own check passing. One weakness of the project's
own stays listed below and in `signoff/pending`. The runs are recorded in
`runs/`.

Release 1.2, a functional ECO of the lane timing loop on release 1.1's
routed tile, is built and checked but not signed off: both ECO
configurations read SIGNOFF OPEN, on one size goal of the tile's ECO (nets
routed again), and the loop's lock target is not met. Its state and
figures are given under "Release 1.2" below.

## Releases

| Release | Commit | Sign-off run | State |
|---|---|---|---|
| 1.0 | ef4f116 (tag v1.0, build at ebde918, checks at c98ac6d) | release run 2 | signed off, superseded by 1.1 |
| 1.1 | 3f13db7 (tag v1.1, build at d01953b, checks at 699a138) | release run 3 | signed off |
| 1.2 | not released (built at b85064e, checks and ECO at ddd8a1e) | release run 4 | ECO built and checked, SIGNOFF OPEN on both ECO configurations |

A release is the commit that carries its README, pending list and run
records. The build and check commits beside it are those of its release
run. A release is rebuilt by `make signoff` followed by `make handoff` on a
fresh clone of its commit. `make signoff` uses the release's settings by
default: 6 threads for the tile and 12 for the top on CPUs 3 to 14
(`MIDGE_CORES`, `MIDGE_CPUS`). The thread count enters each stage's hash
and the results, so another count builds other databases. At release
1.0's commit the defaults were 4 threads on CPUs 11 to 14, so release 1.0
is rebuilt there with its release run's command, `taskset -c 0-5 make
signoff MIDGE_CORES=12 MIDGE_CPUS=3-14`. Release run 3 ran as `taskset -c
0-5 make signoff`, the outer CPU set only keeping the tile off the cores of
another run.

`signoff run --release` passed on both levels of release run 3's build
(tile 29 passed, top 31 passed), and `make handoff-check` found no pin or
outline difference. Release run 3 built both levels at commit d01953b.
Before its sign-off checks began, the clone was moved to 699a138, which adds the top's new
Liberty views under `views/` (compared by the sign-off's rebuilt check),
the hand-off constraint script, the IR map scale and documents. None of
these is a stage input, so the build is that of 699a138 as well.

Release 1.1 is compared with release 1.0 in the following table, both
from their clean release runs.

| Figure | Release 1.0 (top run 5) | Release 1.1 (top run 6) |
|---|---|---|
| Hold cells of the top | 7,123 BUFx2 | 1,948 (1,801 HB4xp67, 147 BUFx2) |
| Placed cells of the top (cell census) | 25,996 | 20,829 |
| Cell area of the top | 3,359.6 um2 | 3,037.2 um2 |
| Power at peak, whole block | 164.07 mW | 162.47 mW |
| Power at peak, top's own (less the eight tiles) | 14.72 mW | 13.13 mW |
| Top setup, SS | +110.8 ps | +77.0 ps |
| Top hold, worst corner | +5.3 ps | +10.0 ps |
| Worst slew, SS | 299.9 ps | 289.0 ps |
| Port register skew, SS | 20.4 ps | 30.6 ps |
| Clock pin slew, TT | 35.4 ps | 45.3 ps |

The top's own power is the sign-off power check's `power_mw` less its
`macro_power_mw`, the eight tiles at their own workload runs, in both
releases. The placed cells count the standard cells that the flow placed,
taps, fillers, decaps and tie cells left out. The sign-off figure
`placed_cells` also counts the 13 tie cells (20,842 in release
1.1, 26,009 in 1.0). The tile is unchanged: its views are byte-equal to
release 1.0's, and its GDS and SPEF differ only in the dates of their
headers.

## Release 1.2

Release 1.2 is a functional ECO of the lane timing loop, made on release
1.1's routed tile and taken by release 1.1's routed top without a change of
its own (doc/loop_eco.rst). The residual window is made STEP + 1 wide and
leads the drift beyond FREQ 16, returning within FREQ 8, and LMS is held
for 895 cycles after reset. The model grid locks 539 of 558 points against
426 for release 1.1 (loop analysis, section 5), and 544 against 441 on
three seeds that no earlier run used (record Model grid on new seeds), so
the lock target is not met and `loop_stability` stays listed. The frozen
RTL, model, bench, cases and flow are unchanged, and `make` still builds
and checks release 1.1.

`eco/eco1` holds the patches of the RTL, the model, the case generators and
the benches. `make eco-src` applies them to a copy in build/eco1/src, where
the model writes the expectations of every run again. `make eco` then
synthesizes the patched RTL, runs the frozen tile's route again in one
session (which must equal the frozen route in every net), cuts the changed
cones in (flow/eco/cone_cut.py, flow/eco/cut.tcl), recovers area
(flow/eco/recover.tcl), repairs the new cones before the first route
(flow/eco/repair_cut.tcl), runs the frozen routed repair stage and writes
GDS and views of both levels. `make eco-signoff-checks` runs the release's
checks on the ECO'd levels with signoff/midge_lane_eco1.toml and
signoff/midge_eco1.toml, and `make signoff` runs all of this after
release 1.1's build and checks.

Tile ECO run 3 (runs/midge_lane_eco.rst, sections 7 to 9) is the release's
ECO. Its sign-off run passes 28 checks, equiv, rtl, gatesim, frozen, drc,
lvs, slack and electrical among them, and reads SIGNOFF OPEN on one goal:
4,377 nets were routed again against the bound of 3,400 that was set
before the first ECO run. Of those, 1,636 kept every pin and cell and were
moved by the detailed router around the changed cells, which the bound did
not count (flow/eco/reroute_kinds.py). The top with run 3's tile passes 30
checks and reads SIGNOFF OPEN on levels, which reads the tile's verdict.
Tile ECO run 1 failed equiv, rtl and gatesim on one register whose input
the cut had reused on 16,384 random vectors. The cut now uses 262,144, and
run 3 passes them. Both benches pass on the patched RTL with 0 mismatches
against the model, and the tile's mutants catch 29 of 30.

Release run 4 (runs/release_run4.rst) ran `make signoff` on a fresh clone
with an empty build folder. It rebuilt release 1.1, whose views came out
byte-equal to the committed ones and whose 13 checks all pass, made the ECO
of both levels, whose views came out byte-equal to those committed from
tile ECO run 3, and ran the same checks on the ECO'd levels. There the
own checks all pass (scan of 2,843 and 26,805 flip-flops, flat timing,
floorplan, clocks, IR maps and joined IR), and both sign-off runs read
SIGNOFF OPEN as above.
`signoff run --release` passes on release 1.1's two configurations and
fails on the two ECO configurations, on the tile's goal of rerouted nets
and on the top's levels check. `make eco-handoff` writes the ECO'd levels'
hand-off views and constraints, and `make eco-handoff-check` finds no pin
or outline difference.

Release 1.2 against release 1.1, from tile ECO run 3 and the top's sign-off
run on it, against release run 3:

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Model grid points locked (558, three seeds) | 426 | 539 |
| Same grid on three new seeds | 441 | 544 |
| Tile flip-flops | 2,828 | 2,843 |
| Tile placed cells (sign-off) | 37,108 | 37,196 |
| Tile cell area (sign-off) | 4,870.06 um2 | 4,870.84 um2 |
| Tile utilization (sign-off) | 58.98% | 58.99% |
| Tile setup, SS | +8.9 ps | +5.3 ps |
| Tile hold, FF | +7.9 ps | +10.1 ps |
| Tile worst slew, SS | 253.6 ps | 299.3 ps |
| Tile power at the workload, TT | 18.67 mW | 19.04 mW |
| Whole block power at the workload | 162.47 mW | 165.46 mW |
| Top setup, hold, worst slew | +77.0 ps, +10.0 ps, 289.0 ps | unchanged |
| Top static drop, VDD and VSS | 1.05% (worst rail) | 1.00% and 1.06% |
| ECO cells added, removed | n/a | 743, 655 (bounds 910, 1,420) |
| ECO cells resized, moved | n/a | 572, 6 (moved: bound 50) |
| ECO nets routed again | n/a | 4,377 (bound 3,400, missed) |

The tile's worst slew is on the inverted LMS reset, which the new cones
reuse (44 loads against 26). The tile's abstract (LEF) equals release
1.1's byte for byte, and the top's netlist, placement, clock tree, pins
and outline are kept (frozen check).

## RTL freeze

The RTL is frozen at commit 5891ec5, the last change to `rtl/`, and the
freeze is declared at the commit that carries this README. From here on an
RTL change needs a reason from a report, a review or a failing test.

| Level | Outline | Core | Utilization after routing |
|---|---|---|---|
| `midge_lane` | 64.8 x 129.6 um | 64.8 x 128.52 um | 58.98% of the core, 58% within 1 point (floorplan check, tile run 5) |
| `midge` | 600 x 150 um | 595.62 x 145.8 um | not a target |

## Targets and results

The table compares the specification's targets with the figures of
release run 3 (records in `runs/`). Its tile is tile run 8, which repeats
tile runs 5 to 7, and its top is top run 6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile throughput | 25 symbols per cycle | 25.00 | tile bench `+test=workload` |
| Top throughput | 200 symbols per cycle | 200.00 | top bench `+test=workload` |
| Timing loop, tile pins | at most 13 cycles | 11 | tile bench `+test=latency` |
| Timing loop, top pins | at most 17 cycles | 13 | top bench `+test=latency` |
| Coverage, lines and branches | at least 90% | tile 99.0% and 98.5%, top 100% and 100% | sign-off coverage, release run 3 |
| Mutants | 26 of 30, 14 of 20 | tile 29/30, 20/20; top 29/30, 20/20 | sign-off mutants, release run 3 |
| Tile cells | ceiling 56,000 | 37,255 (synthesis), 37,108 placed | sign-off size, release run 3 |
| Top cells of its own | ceiling 24,000 (synthesis) | 16,916 (synthesis), 20,829 placed | sign-off size, cell census, release run 3 |
| Tile setup and hold, SS and FF | 0 ps | setup +8.9 ps, hold +7.9 ps | sign-off slack, release run 3 |
| Top setup and hold, SS and FF | 0 ps | setup +77.0 ps, hold +10.0 ps | sign-off slack, release run 3 |
| Slew at SS | 320 ps | tile 253.6 ps, top 289.0 ps | sign-off electrical, release run 3 |
| Top clock pin slew at TT, port skew | 60 ps, 47 ps | 45.3 ps, 30.6 ps | sign-off clocks, release run 3 |
| Flat timing of the whole block | 0 ps in both modes at SS and FF | func SS setup +8.9 ps, hold +7.9 ps at FF; shift passes | tests/flat_timing/run.sh top, release run 3 |
| Tile utilization | 58% within 1 point | 58.98% of the core | floorplan check, release run 3 |
| SLVT share | at most 25% of cells | tile 13.1%, top 11.9% | tests/check_clocks.tcl, release run 3 |
| Clock insertion, tile | at most 350 ps | 236 to 267 ps at SS | tests/check_clocks.tcl, release run 3 |
| Clock insertion, top pin to every register | at most 595 ps | 356 to 474 ps at SS, tile registers included | tests/check_clocks.tcl, release run 3 |
| Channels between tiles | at most 10 um | 4.32 um | floorplan check, top run 2 |
| Static IR drop at peak, tile | 0.6% | 0.32% (sign-off ir) | release run 3 |
| Static IR drop at peak, top | 1.8% | 1.05% (sign-off ir, 54 bump points a rail) | release run 3 |
| Static IR drop at 1.25 x peak, each level | tile 0.75%, top 2.25% | tile VDD 0.40%, VSS 0.37%; top VDD 1.23%, VSS 1.31% | tests/ir/ir_map.py, release run 3 |
| Joined-grid IR (design review C2) | 3% at 1.25 x peak | VDD 1.34% in lane 7, VSS 1.09% in lane 2 | make joined-ir, release run 3 |
| Peak power | none | 162.5 mW (tile 18.7 mW, top's own 13.1 mW) | sign-off power, release run 3 |
| Scan chains | at most 1,000 flops | tile 4 x 707; top 37 chains, 26,685 flops traced | tests/scan/run.sh, release run 3 |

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
SPEF (one extraction serves every corner) and both modes' constraints at
each corner into build/handoff. `flow/common/handoff_sdc.tcl` writes those
constraints with the port budgets resolved to figures for the routed
layout at each corner, so that they need no file of the sign-off tool.
`make views-commit` copies the LEF and Liberty views into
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
| Hand-off constraints stop at a form they can't rewrite | `make handoff-sdc-fault` (flow/common/handoff_sdc.tcl) |
| Hand-off constraints time as the flow's, both modes at SS and FF | `tests/handoff/compare_slacks.sh` (`--fault` moves one input delay) |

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
| `eco/` | Patches of the timing loop ECO (release 1.2) and its model grid and cause scripts; the ECO's flow scripts are in `flow/eco/` |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, verification, loop analysis, design review |
| `runs/` | Runs table, run records, layout pictures and IR maps |

## Open items

Release 1.1's levels are signed off. Release 1.2's open items stand in
`signoff/pending` with their figures.

- `loop_stability`: release 1.2's fix locks 539 of 558 points of the model grid (426 in release 1.1), and 544 of 558 on three new seeds (441). Single seeds at -100 ppm with latencies of 8 or more, step 1 at short latencies and step 6 at latency 26 at +100 ppm still miss, and at 40 ppm 55 of 60 sampled points lock against 57 in release 1.1. Three fixes were run (timing loop ECO, section 3.3). The lock target is not met, so release 1.2 is not signed off against it.
- `midge_lane_eco1:goals:nets_rerouted`: 4,377 nets routed again in tile ECO run 3 against the bound of 3,400 set before the first ECO run; 1,636 of them are unchanged nets that the router moved around the changed cells. Holding the unchanged nets' wires as special wires while only the changed nets route would leave those moves out; it was not tried.
- `midge_eco1`: levels stays open on the tile's open goal. Every other check of the top passed with tile ECO run 3 (runs/midge_lane_eco.rst, section 9).

Known weaknesses of release 1.2 outside the target's grid, from the model
(record Model grid on new seeds): CODE_LATENCY 0 locks at neither +100 nor
-100 ppm in either release, and with CODE_STEP 8 to 11 and latencies above
about 20, release 1.1 locks at +100 ppm and release 1.2 does not (156 of
279 points against 227, though 506 of 837 against 289 over all offsets).
The tile's workload power rises by 0.37 mW. Mutant 28, in the frozen
slicer, survives on the tile; it changes no output.

The items below are those of release 1.1.

- Release 1.1's start-up order was run on the tile bench only. Release 1.2's patched top bench runs it through management packets (top bench `+test=lock`, all eight lanes locked at +100 and -100 ppm).

`top_hold_buffers` has left the list: the top holds 1,948 hold cells in
release 1.1, against 7,123 in release 1.0 and the aim of at most 3,561
(records Hold buffers of top run 5 and Hold buffers at their cause). Of
the remaining cells, 1,200 are one delay cell at each ADC bit and 555 sit
on scan chain paths into the register tree of the west column and the
monitor clock gates, whose registers spread from 15 to 91 ps after the
mean at SS. That tree was not changed in this release.

In the hold trials of release 1.1 (record Hold buffers fixed at their
cause), the global-route step of the chosen trial left 146 cells named as
hold buffers while its log printed 89 inserted. The difference was not
traced and stays a known gap.

Checks that judged nothing: the sign-off command's antenna check reads not
applicable on both levels, because ASAP7 has no antenna rules, and its
fault check reads not applicable, because the project configures no
faults. Its frozen check reads not applicable on release 1.1's levels,
which no ECO freezes, and passed on tile ECO runs 1 and 3 and on the top with them. The lock check compared the locked limits and bench in release
run 3 and passed.
