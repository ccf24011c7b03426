# ============================================================================
# midge_loop_startup.py  Timing loop start-up order and its bench runs
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import midge_cases as cases
import midge_channel as channel
import midge_lane_model as lane

RELEASE = cases.RESET_CYCLES + 1
SEED = 0x2A3B4C5D

# In the chip every write is a management packet of seven request bytes and
# five response bytes, at least 12 clk_mgmt cycles or 82 clk_core cycles, so
# the runs space the writes by 100 cycles and send the first one 100 cycles
# after release. Until then the lane runs on its reset values, LMS included.
FIRST_WRITE = 100
SPACING = 100

# Acquisition settings
ACQUIRE_CTRL = 0x3
RUN_CTRL = 0x7
ACQUIRE_KI = 18
TRACK_KI = 22
SLICER_LEVEL = 28
ACQUIRE_CYCLES = 300

SEARCH_STEPS = (1, 2, 3, 4, 5, 6)
SEARCH_LATENCIES = (1, 2, 4, 6, 8, 12, 16, 24, 31)


# ----------------------------------------------------------------------------
# Procedure
# ----------------------------------------------------------------------------

def procedure(code_step, code_latency, acquire_ki=ACQUIRE_KI, level=SLICER_LEVEL,
              acquire_cycles=ACQUIRE_CYCLES, first=FIRST_WRITE, spacing=SPACING, order=None):
    """Writes (edge after release, address, value, step) of the start-up order."""
    settings = [
        (lane.CTRL, ACQUIRE_CTRL, 2),
        (lane.CODE_STEP, code_step, 3),
        (lane.CODE_LATENCY, code_latency, 3),
        (lane.TAP_PRE, 0, 4),
        (lane.TAP_POST1, 0, 4),
        (lane.SLICER_LEVEL, level, 4),
        (lane.KI, acquire_ki, 5),
    ]
    if order:
        settings = [settings[index] for index in order]
    writes = []
    edge = first
    for address, value, step in settings:
        writes.append((edge, address, value, step))
        edge += spacing
    edge = max(edge, acquire_start(writes) + acquire_cycles)
    writes.append((edge, lane.KI, TRACK_KI, 6))
    writes.append((edge + spacing, lane.CTRL, RUN_CTRL, 7))
    return writes


def acquire_start(writes):
    return [edge for edge, address, value, _ in writes
            if address == lane.KI and value != TRACK_KI][0]


def startup_run(name, adc_step, adc_latency, freq_offset, cycles, seed=SEED, **settings):
    run = cases.LaneRun(name, cycles, adc_step=adc_step, adc_latency=adc_latency,
                        freq_offset=freq_offset, seed=seed, check=(RELEASE, cycles + 1))
    cases.start(run)
    writes = procedure(adc_step, adc_latency, **settings)
    for edge, address, value, _ in writes:
        run.write(RELEASE + edge, address, value)

    # final state, read back once the loop has settled
    for offset, address in enumerate((lane.FREQ, lane.PHASE_CODE, lane.MU, lane.TAP_PRE,
                                      lane.TAP_POST1, lane.REJECT_COUNT)):
        run.read(cycles - 20 + 2 * offset, address)
    return run, writes


def lock_edge(run):
    """First edge from which every decision is right, or None with errors in the last 1000."""
    if run.error_edges and run.error_edges[-1] > run.cycles - 1000:
        return None
    return (run.error_edges[-1] if run.error_edges else RELEASE + 7) + 1


# ----------------------------------------------------------------------------
# Search over ADC steps and latencies
# ----------------------------------------------------------------------------

def search(table, cycles, seeds, **settings):
    total = 0
    locked = 0
    latest = 0
    print("lock in cycles from release, +100 ppm and -100 ppm (-: errors in the last 1000)")
    print("settings %s, seeds %s" % (settings or "as listed", ", ".join("%08x" % s for s in seeds)))
    print("  LAT    " + "".join("|%12d" % latency for latency in SEARCH_LATENCIES))
    for step in SEARCH_STEPS:
        line = "  STEP %d " % step
        for latency in SEARCH_LATENCIES:
            cell = ""
            for sign in (1, -1):
                worst = 0
                for seed in seeds:
                    run, _ = startup_run("search", step, latency, sign * cases.PPM_100, cycles,
                                         seed, **settings)
                    run.run(table)
                    edge = lock_edge(run)
                    total += 1
                    if edge is None:
                        worst = None
                        break
                    locked += 1
                    worst = max(worst, edge - RELEASE)
                cell += "  %4s" % ("-" if worst is None else worst)
                if worst is not None:
                    latest = max(latest, worst)
            line += "|" + cell
        print(line, flush=True)
    print("%d of %d runs lock, latest %d cycles" % (locked, total, latest))


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

BENCH_CYCLES = 8000

# (ADC step, tile latency) of the bench runs: the reset values and four
# points of the range that locks at both offsets
BENCH_POINTS = [(4, 6), (1, 16), (5, 16), (6, 8), (3, 16)]


def bench_name(step, latency, sign):
    return "startup_s%d_l%d_%s" % (step, latency, "plus" if sign > 0 else "minus")


def write_cases(folder, table, early):
    cases.HEADER = "// Generated by model/midge_loop_startup.py; do not edit"
    os.makedirs(folder, exist_ok=True)
    cases.write_pulse(folder, table)
    for step, latency in BENCH_POINTS:
        for sign in (1, -1):
            name = bench_name(step, latency, sign)
            run, writes = startup_run(name, step, latency, sign * cases.PPM_100, BENCH_CYCLES)
            run.run(table)
            edge = lock_edge(run)
            if edge is None:
                print("%-26s no lock: %d error words in the last 1000 cycles"
                      % (name, sum(1 for e in run.error_edges if e > BENCH_CYCLES - 1000)))
                continue
            run.check = (edge, BENCH_CYCLES + 1)
            cases.write_run(folder, run)
            start = RELEASE + acquire_start(writes)
            reads = ", ".join("%s %d" % (label, value) for label, value in final_reads(run))
            print("%-26s lock at edge %d: %d cycles after release, %d after the acquisition start; %s"
                  % (name, edge, edge - RELEASE, edge - start, reads))

            # the same run checked from one edge before lock, which the bench must fail
            if early and (step, latency) == BENCH_POINTS[0]:
                run.name = name + "_early"
                run.check = (edge - 1, BENCH_CYCLES + 1)
                cases.write_run(folder, run)


def final_reads(run):
    labels = ["FREQ", "PHASE_CODE", "MU", "TAP_PRE", "TAP_POST1", "REJECT_COUNT"]
    values = []
    for index, label in enumerate(labels):
        word = run.expected[run.cycles - 20 + 2 * index]
        if not (word >> 84) & 1:
            raise SystemExit("%s: no read data for %s" % (run.name, label))
        value = (word >> 68) & 0xFFFF
        if label in ("FREQ", "TAP_PRE", "TAP_POST1"):
            value = lane.wrap_signed(value, 16)
        values.append((label, value))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search", action="store_true")
    parser.add_argument("--cycles", type=int, default=5000)
    parser.add_argument("--seeds", default="%x" % SEED)
    parser.add_argument("--acquire-ki", type=int, default=ACQUIRE_KI)
    parser.add_argument("--level", type=int, default=SLICER_LEVEL)
    parser.add_argument("--acquire-cycles", type=int, default=ACQUIRE_CYCLES)
    parser.add_argument("--first", type=int, default=FIRST_WRITE)
    parser.add_argument("--spacing", type=int, default=SPACING)
    parser.add_argument("--order", default="",
                        help="indices of the writes of steps 2 to 5 in the order sent, such as 1,2,0,3,4,5,6")
    parser.add_argument("--out", default=os.path.join("build", "loopstart", "tests", "cases"))
    arguments = parser.parse_args()

    table = channel.pulse_table(cases.reference_phase("step"))
    if arguments.search:
        settings = dict(acquire_ki=arguments.acquire_ki, level=arguments.level,
                        acquire_cycles=arguments.acquire_cycles, first=arguments.first,
                        spacing=arguments.spacing)
        if arguments.order:
            settings["order"] = [int(index) for index in arguments.order.split(",")]
        seeds = [int(seed, 16) for seed in arguments.seeds.split(",")]
        search(table, arguments.cycles, seeds, **settings)
    else:
        write_cases(arguments.out, table, early=True)


if __name__ == "__main__":
    main()
