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

Release 1.4 mends a fault of release 1.3's eye monitor, which moved
locked lanes out of lock when SLICER_LEVEL was set about a quarter below
the level of the received eye. The monitor now counts samples near zero,
which only a sampling phase across the symbol transitions gives, and moves
a lane after two such windows in a row. The tile is laid out anew from the
patched RTL, and release 1.1's routed top takes its views. Both levels
read SIGNOFF PASS in both modes, and every own check passes. The release
has not been rebuilt by `make signoff` on a fresh clone, so it carries no
tag. The runs are recorded in `runs/`.

Release 1.3 (eye monitor and four-tap tiles) was signed off in its build
and is not tagged either. Release 1.1, the last tagged release, is signed
off (release run 3). Release 1.2, a functional ECO of the timing loop on
release 1.1's routed tile, was not released (see below).

## Releases

| Release | Commit | Sign-off run | State |
|---|---|---|---|
| 1.0 | ef4f116 (tag v1.0, build at ebde918, checks at c98ac6d) | release run 2 | signed off, superseded by 1.1 |
| 1.1 | 3f13db7 (tag v1.1, build at d01953b, checks at 699a138) | release run 3 | signed off |
| 1.2 | not released (built at b85064e, checks and ECO at ddd8a1e) | release run 4 | not released: SIGNOFF OPEN on both ECO configurations; its scripts run at 481e78f |
| 1.3 | a794c04 (build of both levels at db9d0ec and 1ed36f1, top bench at 3d9291e) | sign-off runs of its build (records Release 1.3 tile and Release 1.3 top) | signed off; not rebuilt on a fresh clone, not tagged; superseded by 1.4 |
| 1.4 | the commit that carries this README (tile laid out from the sources of 5ce6b98 and finished at 4afe62d, top at 178c0cb) | sign-off runs of this build (records Release 1.4 tile and Release 1.4 top) | signed off; not rebuilt on a fresh clone, not tagged |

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

## Release 1.4

Release 1.4 mends the eye monitor of release 1.3. That monitor counted
slicer errors at position 0 wider than half the level. At the detector's
own zero a symbol lies near its level of the received eye, so with
SLICER_LEVEL a quarter below the eye's level every outer symbol's error
was wide, the window closed and the lane was moved out of lock at every
window (record Eye monitor at slicer levels off the eye). The monitor now
counts samples near zero: inner decisions whose error is wider than half
the level and points towards zero, which a symbol only gives when it is
sampled across a transition. A window of 512 cycles from reset closes at
32 of them, and two closed windows in a row make the proportional term
carry half a UI for one edge, since a cycle slip while the loop pulls in a
frequency step can close one window (specification, section 3.10). The
monitor has 17 flip-flops against 18. No register, field, reset value,
pin or pipeline stage is added, and the loop stays at 11 cycles at the
tile pins and 13 at the top pins.

![Release 1.4 tile: eye monitor, loop filter and LMS hold counter marked in the north-west corner](runs/midge_lane_r14.png)

`eco/eco3` holds the patches of the RTL, the model, the case generators
and the benches, applied after those of `eco/eco1` and `eco/eco2`. `make
eco-src` applies all three to a copy in build/eco3/src. The new bench
runs are segments of the copy's lock runs with SLICER_LEVEL 24 in the
start-up order, in the tile (lock_plus from phase 0, lock_minus from the
false zero at phase 22) and in the top (lock_phase_level, lanes 0 to 4 at
phase 0 at 0, +10, -10, +100 and -100 ppm, lanes 5 to 7 at phases 25, 29
and 22). On release 1.3's RTL and model every new segment fails (tile
6,289 and 5,207 of 25,000 decisions wrong, top 51,991 of 200,200) and
every old one passes; with release 1.4 both benches pass. The four-tap
test's datapath run now holds the loop, whose code would otherwise move at
edges that depend on where the bench's packets land (record Four-tap top).

`make eco` synthesizes the copy's tile with the frozen settings and lays
it out with the tile's own stages. The routed repair left one endpoint at
-2.2 ps, and a stage after routing (`flow/eco/vt_swap.tcl`) swapped one
buffer of that path to its SLVT flavour of the same footprint, which
moves no wire (+13.6 ps). Release 1.1's routed top is then finished with
the new tile's views, its netlist, placement, clock tree, pins and outline
kept (frozen check).

The tile reads SIGNOFF PASS with signoff/midge_lane_eco3.toml (28 passed)
and the top with signoff/midge_eco3.toml (31 passed), and `signoff run
--release` passes on both (tile 29 passed, top 32 passed). The own checks pass
on both levels: scan shift through 2,860 and 26,941 flip-flops, flat
timing in both modes at SS and FF, floorplan, clocks and SLVT, the
four-state reset simulation, IR maps and joined IR. `make eco-handoff`
writes both levels' hand-off views and constraints, and `make
eco-handoff-check` finds no pin or outline difference. The four-tap test
and both patched benches pass. A rehearsal of CI at 178c0cb (fresh clone,
empty HOME, 6 CPUs, beside the top's sign-off run) passed 20 of 20 checks
in 21 minutes; later commits change the README, the pending list, documents and records only.

Release 1.4 against releases 1.3 and 1.1:

| Figure | Release 1.1 | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Start-up order locked from phase 0 at SLICER_LEVEL 22 to 37 (240 runs) | not run (release 1.2: 219) | 171 | 219 |
| Start-phase runs locked, SLICER_LEVEL 24 to 35 (9,600: phases 0 to 63, five offsets, three seeds, three and four taps) | not run (release 1.2: 8,361) | 6,716 | 9,520 |
| Of these, at SLICER_LEVEL 28 (1,920) | not run (release 1.2: 1,571) | 1,920 | 1,920 |
| Same sweep on three further seeds | not run | not run | 9,463 (1,919 at level 28) |
| Model grid points locked from phase 0 (558, three seeds) | 426 | 557 | 557 |
| Same grid on three further seeds | 441 | 557 | 557 |
| TAP_POST2 with NUM_TAPS = 4 | written and lost | written, read back, used and adapted | unchanged |
| Tile flip-flops | 2,828 | 2,861 | 2,860 |
| Tile cells, synthesis | 37,255 | 36,185 | 36,680 |
| Tile placed cells (sign-off) | 37,108 | 36,440 | 36,692 |
| Tile cell area (sign-off) | 4,870.06 um2 | 4,802.08 um2 | 4,837.91 um2 |
| Tile utilization (sign-off) | 58.98% | 58.16% | 58.59% |
| Tile setup, SS | +8.9 ps | +3.9 ps | +13.6 ps |
| Tile hold, FF | +7.9 ps | +10.1 ps | +10.1 ps |
| Tile worst slew, SS | 253.6 ps | 250.6 ps | 280.9 ps |
| Tile power at the workload, TT | 18.67 mW | 19.24 mW | 19.50 mW |
| Whole block power at the workload | 162.47 mW | 167.09 mW | 169.13 mW |
| Top setup, hold, worst slew | +77.0 ps, +10.0 ps, 289.0 ps | unchanged | unchanged |
| Top static drop, VDD and VSS | 1.05% (worst rail) | 1.01% and 1.07% | 1.01% and 1.08% |

The model figures come from the models of build/eco1/src (release 1.2),
build/eco2/src (release 1.3) and build/eco3/src (release 1.4), as the
loop analysis (section 5) and the record Eye monitor at slicer levels off
the eye give them, and from the frozen model (release 1.1). The layout figures of
release 1.1 are those of release run 3, and those of releases 1.3 and 1.4
come from the sign-off runs of their builds (records Release 1.3 tile,
Release 1.3 top, Release 1.4 tile and Release 1.4 top).

## Release 1.3

Release 1.3 mended two faults of the design of release 1.2 and laid the
tile out anew. The top's generate loop passes NUM_TAPS to every tile, so
that a top built with four taps has a working TAP_POST2, cp2 term and
centroid rule (record Four-tap top), and an eye monitor in each tile moved
the timing loop by half a UI when it rested at one of the detector's false
zeros (record Start phases and the eye monitor). Both are part of release
1.4 through `eco/eco2`; release 1.4 changes the monitor's count and rule.

![Release 1.3 tile: eye monitor, loop filter and LMS hold counter marked in the north-west corner](runs/midge_lane_r13.png)

The tile read SIGNOFF PASS with signoff/midge_lane_eco2.toml (28 passed)
and the top with signoff/midge_eco2.toml (31 passed), and `signoff run
--release` passed on both (tile 29 passed, top 32 passed); every own
check passed (records Release 1.3 tile and Release 1.3 top). A rehearsal
of CI at 3d9291e (fresh clone, empty HOME, 6 CPUs) passed 20 of 20 checks
in 23 minutes. Release 1.4 no longer builds release 1.3's tile: its
configurations (`signoff/midge_lane_eco2.toml`, `signoff/midge_eco2.toml`)
and views (`views/eco2/`) stay in the tree, outside the build and CI, and
run at commit a794c04 with `make signoff`.

## Release 1.2

Release 1.2 was a functional ECO of the timing loop on release 1.1's
routed tile and was not released: both of its configurations read SIGNOFF
OPEN, on the tile ECO's bound of nets routed again (4,377 against 3,400)
and on the top's levels check that reads it (record Timing loop ECO on the
routed tile; release run 4). Its loop change, the drift-led residual window
and the 895-cycle LMS hold, is part of releases 1.3 and 1.4 through `eco/eco1`.
The layouts of releases 1.3 and 1.4 no longer need its routed-tile cut. Those
scripts (`flow/eco/cone_cut.py`, `cut.tcl`, `recover.tcl`,
`repair_cut.tcl`, `tile_route.tcl`, `dump_db.tcl`, `compare_wires.py`,
`write_def.tcl` and `reroute_kinds.py`), its configurations
(`signoff/midge_lane_eco1.toml`, `signoff/midge_eco1.toml`) and its views
(`views/eco1/`) stay in the tree, outside the build and CI. They run at
commit 481e78f with `make signoff`.

## RTL freeze

The RTL in `rtl/` is release 1.1's, frozen at commit 5891ec5. Later RTL
changes are patches in `eco/`, each with its reason from a report, a
review or a failing test: `eco/eco1` for the loop's lock range (release
1.2), `eco/eco2` for the four-tap tiles and the eye monitor (release 1.3)
and `eco/eco3` for the eye monitor's count at slicer levels off the eye
(release 1.4).

| Level | Outline | Core | Utilization after routing |
|---|---|---|---|
| `midge_lane` | 64.8 x 129.6 um | 64.8 x 128.52 um | 58.59% of the core in release 1.4 (58.16% in release 1.3, 58.98% in release 1.1), 58% within 1 point (floorplan check) |
| `midge` | 600 x 150 um | 595.62 x 145.8 um | not a target |

## Targets and results

The table compares the specification's targets with the figures of
release 1.4, from the sign-off and own checks of its tile (record Release
1.4 tile) and of its top (record Release 1.4 top), made in this build
folder with `make eco-signoff-checks`, and from the model (loop analysis,
section 5).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile throughput | 25 symbols per cycle | 25.00 | tile bench `+test=workload` |
| Top throughput | 200 symbols per cycle | 200.00 | top bench `+test=workload` |
| Timing loop, tile pins | at most 13 cycles | 11 | tile bench `+test=latency` |
| Timing loop, top pins | at most 17 cycles | 13 | top bench `+test=latency` |
| Lock from any start phase | every lane within 5,000 cycles at 0, +-10 and +-100 ppm | start-up order's SLICER_LEVEL 28: 1,920 of 1,920 model runs (phases 0 to 63, the grid's three seeds, three and four taps, step 4, latency 6), 1,919 on three further seeds; SLICER_LEVEL 24, 25, 28, 32 and 35: 9,520 of 9,600 (further seeds 9,463), not met in full (loop_stability); bench segments at phases across the UI and at level 24 pass | loop analysis, section 5.2; record Eye monitor at slicer levels off the eye |
| Lock over the grid from phase 0 | every point (loop_stability) | 557 of 558 points | loop analysis, section 5.1 |
| Coverage, lines and branches | at least 90% | tile 99.2% and 98.7%, top 100% and 99.3% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | tile 28/30, 20/20; top 30/30, 19/20 | sign-off mutants |
| Tile cells | ceiling 56,000 | 36,680 (synthesis), 36,692 placed | sign-off size |
| Top cells of its own | ceiling 24,000 (synthesis) | 16,916 (synthesis), 20,829 placed | sign-off size, cell census of release 1.1 |
| Tile setup and hold, SS and FF | 0 ps | setup +13.6 ps, hold +10.1 ps | sign-off slack |
| Top setup and hold, SS and FF | 0 ps | setup +77.0 ps, hold +10.0 ps | sign-off slack |
| Slew at SS | 320 ps | tile 280.9 ps, top 289.0 ps | sign-off electrical |
| Top clock pin slew at TT, port skew | 60 ps, 47 ps | 45.3 ps, 30.6 ps | sign-off clocks |
| Flat timing of the whole block | 0 ps in both modes at SS and FF | func SS setup +13.7 ps, hold +6.4 ps at FF; shift passes | tests/flat_timing/run.sh top |
| Tile utilization | 58% within 1 point | 58.59% of the core | floorplan check |
| SLVT share | at most 25% of cells | tile 13.5%, top 11.9% | tests/check_clocks.tcl |
| Clock insertion, tile | at most 350 ps | 226.5 to 261.3 ps at SS | tests/check_clocks.tcl |
| Clock insertion, top pin to every register | at most 595 ps | 356.4 to 473.9 ps at SS, tile registers included | tests/check_clocks.tcl |
| Channels between tiles | at most 10 um | 4.32 um | floorplan check, top run 2 |
| Static IR drop at peak, tile | 0.6% | 0.36% (sign-off ir) | sign-off ir |
| Static IR drop at peak, top | 1.8% | VDD 1.01%, VSS 1.08% (sign-off ir, 54 bump points a rail) | sign-off ir |
| Static IR drop at 1.25 x peak, each level | tile 0.75%, top 2.25% | tile VDD 0.44%, VSS 0.39%; top VDD 1.27%, VSS 1.35% | tests/ir/ir_map.py |
| Joined-grid IR (design review C2) | 3% at 1.25 x peak | VDD 1.47% in lane 7, VSS 1.10% in lane 2 | make joined-ir |
| Peak power | none | 169.1 mW (tile 19.5 mW, top's own 13.1 mW) | sign-off power |
| Scan chains | at most 1,000 flops | tile 4 chains, 2,860 flops; top 37 chains, 26,941 flops traced | tests/scan/run.sh |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs:

- the lock, design, bench, mutant and coverage checks of the sign-off
  command at both levels, on release 1.1's sources;
- `make eco-src ECO=eco3` and the lock, design and bench checks of release
  1.4's patched copy at both levels, with the tile's mutants;
- the four-tap top test (`tests/taps4/run.sh`);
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

`make signoff` builds release 1.1's tile and routed top, lays out release
1.4's tile from the patched copy, finishes release 1.1's routed top with
its views (`make eco`, flow/eco/eco.mk), runs the sign-off command on the
tile and then on the top with signoff/midge_lane_eco3.toml and
signoff/midge_eco3.toml, runs the project's own checks on both
(`make eco-signoff-checks`), and fails unless every check passes and both
levels read SIGNOFF PASS. `make signoff-checks` runs the same checks on
release 1.1's levels. The stage hashes take the command line's settings,
so a build folder is continued with the settings that it was started with
(`ECO=...` included, where it was given; release 1.4's build gave none). `make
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
| Four-tap top: TAP_POST2 and a four-tap run against the model | `tests/taps4/run.sh [SOURCES] [OUT]` |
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
| `eco/` | Patches applied to a copy of the sources: `eco1` (release 1.2's loop change, with its model grid and cause scripts), `eco2` (release 1.3) and `eco3` (release 1.4, with its level and start-phase sweep); the flow of the patched copy is `flow/eco/eco.mk` |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, verification, loop analysis, design review |
| `runs/` | Runs table, run records, layout pictures and IR maps |

## Open items

Release 1.4's levels read SIGNOFF PASS. Its one open item of the project's
own stands in `signoff/pending` with its figures.

- `loop_stability`: the model grid from phase 0 locks 557 of 558 points
  (426 in release 1.1, 539 in release 1.2), and 557 of 558 on three further
  seeds (441, 544). Step 6 at latency 26 at +100 ppm misses with one of the
  grid's seeds, and step 2 at latency 31 at -100 ppm with one of the
  further seeds. At step 4 and latency 6 the start-up order from every
  start phase, at 0, +-10 and +-100 ppm, three seeds, three and four taps,
  locks every run with SLICER_LEVEL 28 and 9,520 of 9,600 runs over
  SLICER_LEVEL 24, 25, 28, 32 and 35. Of the 80 misses, 78 leave 1 to 9
  words with a wrong decision in the last 1,000 cycles at the detector's
  own zero (62 at level 35, 69 at -100 ppm; 76 of them also with release
  1.2's loop, which has no eye monitor), and two lock late, the later with
  its last wrong decision at edge 4,754. On three further seeds the sweep
  locks 9,463 of 9,600 runs and 1,919 of 1,920 at level 28: 130 misses
  leave 1 to 9 wrong words, and seven lock late, by edge 4,911, after LMS
  drove the taps far at the false zero and the lane fell back to it after
  a jump (loop analysis, section 5.2). Five fixes were run: the
  sign-side interpolator, the drift-led window, the LMS hold, the eye
  monitor and its count of samples near zero.

Known weaknesses of release 1.4:

- At SLICER_LEVEL 35 and at -100 ppm a locked lane makes single wrong
  decisions now and then (1 to 9 words in 1,000 cycles), with or without
  the eye monitor: at level 35 the outer threshold lies 6 above the
  midpoint of the bench eye's levels. The lock figures judge such a run
  as missed.
- LMS can hold its taps through the centroid rule after the eye monitor
  has moved a lane from a false zero: with CENTROID_WINDOW 0, a moment of
  0 and a pre-cursor tap at about +0.47, every step was refused, the eye
  stayed closed and the monitor moved the lane away again (one run at
  level 32 and +10 ppm, last wrong decision at edge 4,754; loop analysis,
  section 5.2). Clearing the taps at a jump was tried for release 1.3 and
  lost more runs.
- The start phases and slicer levels were run at ADC step 4 and tile
  latency 6 only. Other steps and latencies were run from phase 0 at
  SLICER_LEVEL 28.
- The eye monitor counts only while LMS runs. A lane run with CTRL = 3
  (LMS off) at a false zero is not moved.
- Against the lock edges of the integration notes as released with
  release 1.1, three of the ten start-up points lock later, by 38, 191 and
  2 cycles (step 1 and step 5 at latency 16 at -100 ppm, step 6 at latency
  8 at +100 ppm), and two earlier. The change came with release 1.2's
  window; the eye monitor moves none of them, and release 1.4 locks them
  at release 1.3's edges.
- A top synthesized from the patched RTL stops at `hierarchy -check`,
  since the tile's Liberty view declares no NUM_TAPS. Release 1.4 keeps
  release 1.1's three-tap top netlist, so its flow is not affected, and
  four taps are checked in RTL simulation only (`tests/taps4/run.sh`),
  whose datapath run holds the loop (record Four-tap top).
- The top bench's +100 ppm lock segment checks from edge 2,022, and lane 6
  makes its last wrong decision at edge 1,971. The check edge comes from
  the model with the writes landing 40 and 120 edges late. The start-phase
  and slicer-level segments of the top have no trace comparison, as only
  the bench knows where its packets land.
- One mutant survives in the top's control draw (lane 7's eye monitor
  count reset to 8) and one in the tile's (the stored count's bit 2
  inverted); neither can change an output (records Release 1.4 top and
  Eye monitor at slicer levels off the eye). The tile's slicer mutant of
  earlier releases survives in the tile's draw.
- The tile's last setup miss after routing (-2.2 ps) was cleared by a
  threshold swap of one buffer, not by the routed repair. Tile power at
  the workload rises by 0.83 mW against release 1.1 (19.50 mW), and the
  block's by 6.7 mW (169.13 mW).
- Outside the grid, CODE_LATENCY 0 locks at neither +100 nor -100 ppm,
  and CODE_STEP 7 to 15 locks 505 of 837 points (289 in release 1.1) but
  156 of 279 at +100 ppm (227 in release 1.1), on release 1.4's model as
  on release 1.3's (loop analysis, section 5.1).

Release 1.2's configurations (signoff/midge_lane_eco1.toml and
signoff/midge_eco1.toml) are no longer built. Their verdicts, SIGNOFF OPEN
on the tile ECO's 4,377 nets routed again against the bound of 3,400 and on
the top's levels check, stand at commit 481e78f.

The items below are those of release 1.1 and stay, since release 1.4
keeps its top.

The top holds 1,948 hold cells (records Hold buffers of top run 5 and Hold
buffers at their cause). Of these, 1,200 are one delay cell at each ADC
bit and 555 sit on scan chain paths into the register tree of the west
column and the monitor clock gates, whose registers spread from 15 to 91
ps after the mean at SS. That tree was not changed. In the hold trials of
release 1.1 (record Hold buffers fixed at their cause), the global-route
step of the chosen trial left 146 cells named as hold buffers while its
log printed 89 inserted. The difference was not traced and stays a known
gap.

Checks that judged nothing: the sign-off command's antenna check reads not
applicable on both levels, because ASAP7 has no antenna rules, and its
fault check reads not applicable, because the project configures no
faults. Its frozen check reads not applicable on the tile, which is laid
out anew, and passed on the top. The lock check compared the locked limits
and bench and passed.
