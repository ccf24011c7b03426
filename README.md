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

The design is **not signed off**. Both levels are routed to GDS and have
been through a whole sign-off run in both modes. The lane tile's run ends
SIGNOFF OPEN with two items on the pending list. The top's run ends SIGNOFF
FAIL on seven checks (macros, routing, drc, lvs, slack, clocks and
electrical), all of which have since been entered in the pending list.
Every miss stands in `signoff/pending` with its figure, and the runs are
recorded in `runs/` (sign-off runs record).

## RTL freeze

The RTL is frozen at commit 5891ec5, the last change to `rtl/`, and the
freeze is declared at the commit that carries this README. From here on an
RTL change needs a reason from a report, a review or a failing test.

| Level | Outline | Core | Utilization after routing |
|---|---|---|---|
| `midge_lane` | 64.8 x 129.6 um | 64.8 x 128.52 um | 58.9% of the core (floorplan check, tile run 3) |
| `midge` | 600 x 150 um | 595.62 x 145.8 um | not a target |

## Targets and results

The table compares the specification's targets with the latest figures.
Each figure names the run behind it (records in `runs/`). "Tile run 3" is
the third routed tile and its sign-off run; "top run 2" is the routed top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile throughput | 25 symbols per cycle | 25.00 | tile bench `+test=workload` |
| Top throughput | 200 symbols per cycle | 200.00 | top bench `+test=workload` |
| Timing loop, tile pins | at most 13 cycles | 11 | tile bench `+test=latency` |
| Timing loop, top pins | at most 17 cycles | 13 | top bench `+test=latency` |
| Coverage, lines and branches | at least 90% | tile 99.0% and 98.5%, top 100% and 100% | sign-off coverage, both levels |
| Mutants | 26 of 30, 14 of 20 | tile 29/30, 20/20; top 29/30, 20/20 | sign-off mutants |
| Tile cells | plan 28,000, ceiling 56,000 | 37,255 (synthesis) | sign-off size, tile run 3 |
| Top cells of its own | plan 12,000, ceiling 24,000 | 16,916 (synthesis), 25,683 placed | sign-off size, top run 2 |
| Tile setup and hold, SS and FF | 0 ps | setup -8.0 ps (one endpoint), hold +8.3 ps | sign-off slack, tile run 3 |
| Top setup and hold | 0 ps | setup +110.0 ps; hold -62.0 ps at FF (160 endpoints) | sign-off slack, top run 2 |
| Tile utilization | 58% | 58.9% of the core | floorplan check, tile run 3 |
| SLVT share | at most 25% of cells | tile 13.1%, top 9.7% | tests/check_clocks.tcl |
| Clock insertion, tile | at most 350 ps | 236 to 267 ps at SS | tests/check_clocks.tcl, tile run 3 |
| Clock insertion, top pin to every register | at most 595 ps | 393 to 512 ps at SS, tile registers included | tests/check_clocks.tcl, top run 2 |
| Channels between tiles | at most 10 um | 4.32 um | floorplan check, top run 2 |
| Static IR drop at peak, tile | 0.6% | 0.32% (sign-off ir) | tile run 3 |
| Static IR drop at peak, top | 1.8% | 0.98% (sign-off ir, 54 bump points a rail) | top run 2 |
| Static IR drop at 1.25 x peak | tile 0.75%, both levels 3% | tile VDD 0.40%, VSS 0.36%; top VDD 1.23%, VSS 1.18% (limit 2.25%); both levels VDD 1.63%, VSS 1.54% (limit 3%) | tests/ir/ir_map.py |
| Joined-grid IR (design review C2) | 3% at 1.25 x peak | not run | |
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
lane-gds`, `make lane-views`, `make midge-gds` and so on. A stage is redone
when the content of its inputs changes. The top of this pass was built with
`make midge-gds MIDGE_TILE_VIEWS=` pointing at the first routed tile's views
(the same M6 pins, clock tree paths within 4 ps), and its second detailed
route and finishing stages were run through ORFS's own targets. `make
midge-gds` rebuilds it on the final tile views.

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

Each stands in `signoff/pending` with its figure:

- `midge_lane:slack:setup/func/SS`: -8.0 ps on one of 5,667 endpoints (address[5] to loop.pending[7]) after the route with 10% slew margin; +6.7 ps in the run before it. An ECO on the routed tile is the next step.
- `midge_lane:electrical:slew/*`: the csr address fanout nets exceed the 320 ps slew limit after routing: 6 pins at SS (321 ps), 29 at TT, 46 at FF (356 ps); placement parasitics under-read these nets, so repair left them. An ECO on the routed tile is the next step.
- `midge:macros:lef/midge_lane`: the top was built on the first routed tile's abstract, whose M1 and M2 rail stubs at the tile's east and west edges the final tile no longer has (M6 pins unchanged); the top is to be rebuilt on the final views.
- `midge:routing:rules/*`: 16 M3 spacing markers between VSS and signal nets in the south strip (y 4.9 to 5.4 um), left by the detailed route that was stopped after six passes (22 router violations).
- `midge:drc:rule/M9.W.5`: 24 markers: the 6 um M9 straps under the bump columns (flow/midge/pdn.tcl) exceed the 2 um maximum; each needs to become straps of at most 2 um.
- `midge:drc:rule/V6.S.1-2-3`: 37,125 V6 spacing markers, first at y = 144.18 um in the north strip, where the top grid's M2 to M7 via stacks have no -cut_pitch (only the tiles' M6 to M7 connection sets one).
- `midge:lvs:shorts`: one VDD to VSS short in the traced top GDS, not yet located; the tile's own run traces clean.
- `midge:slack:hold/*`: hold at scan inputs in the north strip, from the monitors' gated registers to ungated ones: -35.5 ps at SS (26 endpoints), -51.8 ps at TT (81), -62.0 ps at FF (160).
- `midge:clocks:slew/*`: clock pin slew at TT 287 ps against 60 ps on 631 of 4,067 pins: the strip trunk leaves drive up to 80 registers each.
- `midge:clocks:port_skew/*`: 5 of 1,675 port registers (crossing/access_wdata in the west column) sit 83 to 91 ps from the mean arrival, against 47 ps.
- `midge:electrical:slew/*`: 6 pins over 320 ps at SS, worst 410 ps at place3930/A.
- `tile_utilization`: 58.9% of the core after routing (tile run 3) against 58%, in the largest outline the top allows; area-oriented synthesis is the next trial.
- `loop_stability`: at -100 ppm the timing loop locks only for a narrow set of CODE_LATENCY and CODE_STEP values with LMS running from reset (doc loop analysis, section 4).
- `joined_ir`: the static IR run on the joined top and tile grids at 1.25 times peak (design review C2) has not been run.
- `flat_timing`: flat timing of the routed block fails: setup -8.0 ps inside the tiles (the tile's open item), hold -35.5 ps at SS and -62.0 ps at FF at the top's scan inputs, and rst_core_n and rst_mgmt_n carry no input delay in the functional constraints.
- `top_trunk_rule`: the top's clock trunks were routed without a non-default rule; the rule was added to the flow after this top's tree was built.
- `top_route_passes`: the top's detailed route stops after six passes with 22 router violations, since its stubborn-tile pass grew past 26 GB without removing any.

Also open: the top of this pass was built on the first routed tile's views
and its second detailed route was run through ORFS's targets by hand, so
its stage stamps do not record it. Flat timing (`tests/flat_timing/run.sh
top`) fails with the figures above. The four-state simulation runs on the
RTL only.
