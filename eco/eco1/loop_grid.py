# ============================================================================
# loop_grid.py  Lane timing loop lock over step, latency and offset
# ============================================================================

import argparse
import json
import multiprocessing
import os
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

STEPS = tuple(range(1, 7))
LATENCIES = tuple(range(1, 32))
OFFSETS = (1, 0, -1)
SEEDS = (0x2A3B4C5D, 0x13579BDF, 0x600DF00D)
CYCLES = 5000
SETTLED = 1000

# Latencies of the grid that the start-up record searched
RECORD_LATENCIES = (1, 2, 4, 6, 8, 12, 16, 24, 31)

# Management packets are at least 82 clk_core cycles apart
FIRST_WRITE = 100
SPACING = 100

ORDERS = ("current", "short")


# ----------------------------------------------------------------------------
# Model loading
# ----------------------------------------------------------------------------

def load(model_dir):
    global cases, channel, lane, startup
    sys.path.insert(0, os.path.abspath(model_dir))
    import midge_cases as cases
    import midge_channel as channel
    import midge_lane_model as lane
    import midge_loop_startup as startup


def worker_init(model_dir, setup=None):
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    load(model_dir)
    global TABLE
    TABLE = channel.pulse_table(cases.reference_phase("step"))
    if setup:
        setup()


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def order_writes(order, step, latency):
    """Writes (edge after release, address, value) of a start-up order."""
    if order == "current":
        return [(edge, address, value) for edge, address, value, _ in startup.procedure(step, latency)]
    if order == "short":
        return [(FIRST_WRITE, lane.CODE_STEP, step), (FIRST_WRITE + SPACING, lane.CODE_LATENCY, latency)]
    raise ValueError("unknown order %s" % order)


def lock_edge(run):
    """First edge from which every decision is right, or None with errors in the last 1000."""
    if run.error_edges and run.error_edges[-1] > run.cycles - SETTLED:
        return None
    return (run.error_edges[-1] if run.error_edges else 0) + 1


def make_run(step, latency, sign, seed, order, cycles=CYCLES, ppm=100):
    release = cases.RESET_CYCLES + 1
    run = cases.LaneRun("grid", cycles, adc_step=step, adc_latency=latency,
                        freq_offset=sign * cases.PPM_100 * ppm // 100, seed=seed, check=(release, cycles + 1))
    cases.start(run)
    for edge, address, value in order_writes(order, step, latency):
        run.write(release + edge, address, value)
    return run


def simulate(point):
    step, latency, sign, seed, order, ppm = point
    run = make_run(step, latency, sign, seed, order, ppm=ppm)
    run.run(TABLE)
    edge = lock_edge(run)
    release = cases.RESET_CYCLES + 1
    late_words = sum(1 for error in run.error_edges if error > run.cycles - SETTLED)
    return point, (None if edge is None else max(edge - release, 0)), late_words


def grid_points(order, steps=STEPS, latencies=LATENCIES, offsets=OFFSETS, seeds=SEEDS, ppm=100):
    return [(step, latency, sign, seed, order, ppm)
            for step in steps for latency in latencies for sign in offsets for seed in seeds]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def offset_name(sign, ppm=100):
    return {1: "+%d ppm" % ppm, 0: "0 ppm", -1: "-%d ppm" % ppm}[sign]


def report(results, steps, latencies, offsets, seeds, title):
    """Each cell is the number of seeds that lock, '.' where all do."""
    locked = {}
    for (step, latency, sign, seed, *_), edge, _ in results:
        locked[(step, latency, sign, seed)] = edge is not None
    lines = [title, ""]
    for sign in offsets:
        lines.append("%s, seeds locked of %d ('.' all)" % (offset_name(sign), len(seeds)))
        lines.append("  LAT    " + "".join("%3d" % latency for latency in latencies))
        for step in steps:
            cells = ""
            for latency in latencies:
                count = sum(locked[(step, latency, sign, seed)] for seed in seeds)
                cells += "%3s" % ("." if count == len(seeds) else count)
            lines.append("  STEP %d " % step + cells)
        lines.append("")
    points = [(step, latency, sign) for step in steps for latency in latencies for sign in offsets]
    whole = sum(all(locked[point + (seed,)] for seed in seeds) for point in points)
    runs = sum(locked.values())
    lines.append("points locked with every seed: %d of %d" % (whole, len(points)))
    lines.append("runs locked: %d of %d" % (runs, len(locked)))
    for sign in offsets:
        part = [point for point in points if point[2] == sign]
        lines.append("  %-9s %d of %d points" % (offset_name(sign), sum(
            all(locked[point + (seed,)] for seed in seeds) for point in part), len(part)))
    record = [(step, latency, sign, seeds[0]) for step in steps for latency in RECORD_LATENCIES
              for sign in (1, -1) if latency in latencies and sign in offsets]
    if record:
        lines.append("first seed, latencies %s, +100 and -100 ppm: %d of %d runs"
                     % (",".join(str(latency) for latency in RECORD_LATENCIES),
                        sum(locked[key] for key in record), len(record)))
    latest = [edge for _, edge, _ in results if edge is not None]
    if latest:
        lines.append("latest lock: %d cycles after release" % max(latest))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model-dir", default=os.path.join(REPOSITORY, "model"))
    parser.add_argument("--order", choices=ORDERS, default="current")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--steps", default=",".join(str(step) for step in STEPS))
    parser.add_argument("--latencies", default=",".join(str(latency) for latency in LATENCIES))
    parser.add_argument("--offsets", default="1,0,-1")
    parser.add_argument("--ppm", type=int, default=100, help="frequency offset of the offsets 1 and -1")
    parser.add_argument("--seeds", default=",".join("%x" % seed for seed in SEEDS))
    parser.add_argument("--json", help="file for the results of every run")
    arguments = parser.parse_args()
    if arguments.jobs > 8:
        raise SystemExit("at most 8 processes")

    steps = [int(value) for value in arguments.steps.split(",")]
    latencies = [int(value) for value in arguments.latencies.split(",")]
    offsets = [int(value) for value in arguments.offsets.split(",")]
    seeds = [int(value, 16) for value in arguments.seeds.split(",")]
    points = grid_points(arguments.order, steps, latencies, offsets, seeds, arguments.ppm)

    began = time.time()
    with multiprocessing.Pool(arguments.jobs, initializer=worker_init,
                              initargs=(arguments.model_dir,)) as pool:
        results = pool.map(simulate, points, chunksize=4)
    title = "model %s, order %s, %d cycles, %d runs in %.0f s" % (
        arguments.model_dir, arguments.order, CYCLES, len(points), time.time() - began)
    print(report(results, steps, latencies, offsets, seeds, title))

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump([list(point) + [edge, late] for point, edge, late in results], handle)


if __name__ == "__main__":
    main()
