# ============================================================================
# level_sweep.py  Lane lock over start phase, offset and slicer level
# ============================================================================

# Runs the start-up order of the integration notes (section 8.1) on the
# bit-exact tile model through the bench ADC and channel, from a given start
# phase, with SLICER_LEVEL of step 4 changed, at ADC step 4 and tile
# latency 6 unless told otherwise. A run lasts 5,000 cycles from reset and
# is locked when no decision is wrong in its last 1,000 cycles. "Few" counts
# the missed runs whose last 1,000 cycles hold at most 9 words with a wrong
# decision.

import argparse
import json
import multiprocessing
import os
import sys
import time

SEEDS = (0x2A3B4C5D, 0x13579BDF, 0x600DF00D)
OFFSETS = (0, 10, -10, 100, -100)
CYCLES = 5000
SETTLED = 1000
FEW = 9


def load(model_dir):
    global cases, channel, lane, startup
    sys.path.insert(0, os.path.abspath(model_dir))
    import midge_cases as cases
    import midge_channel as channel
    import midge_lane_model as lane
    import midge_loop_startup as startup


def worker_init(model_dir):
    load(model_dir)
    global TABLE
    TABLE = channel.pulse_table(cases.reference_phase("step"))


def simulate(point):
    phase, ppm, seed, step, latency, level, taps = point
    release = cases.RESET_CYCLES + 1
    run = cases.LaneRun("sweep", CYCLES, adc_step=step, adc_latency=latency,
                        freq_offset=int(round(cases.PPM_100 * ppm / 100)), seed=seed,
                        check=(release, CYCLES + 1), initial_phase=phase)
    cases.start(run)
    for edge, address, value, _ in startup.procedure(step, latency, level=level):
        run.write(release + edge, address, value)

    class Model(lane.LaneModel):
        def __init__(self, *arguments, **settings):
            settings["num_taps"] = taps
            super().__init__(*arguments, **settings)

    run.model_class = Model
    run.run(TABLE)
    last = run.error_edges[-1] if run.error_edges else 0
    late = sum(1 for edge in run.error_edges if edge > CYCLES - SETTLED)
    return point, last, late


def numbers(text):
    return [int(value) for value in text.split(",") if value]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model-dir", required=True)
    parser.add_argument("--levels", default="24,25,28,32,35")
    parser.add_argument("--taps", default="3,4")
    parser.add_argument("--phases", default="0:64", help="first:end, 1/64 UI")
    parser.add_argument("--offsets", default=",".join(str(offset) for offset in OFFSETS), help="ppm")
    parser.add_argument("--seeds", default=",".join("%x" % seed for seed in SEEDS))
    parser.add_argument("--step", type=int, default=4)
    parser.add_argument("--latency", type=int, default=6)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--json", default="")
    arguments = parser.parse_args()

    first, end = (int(value) for value in arguments.phases.split(":"))
    seeds = [int(value, 16) for value in arguments.seeds.split(",")]
    points = [(phase, ppm, seed, arguments.step, arguments.latency, level, taps)
              for taps in numbers(arguments.taps) for level in numbers(arguments.levels)
              for ppm in numbers(arguments.offsets) for phase in range(first, end) for seed in seeds]
    start = time.time()
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    with multiprocessing.Pool(arguments.jobs, worker_init, (arguments.model_dir,)) as pool:
        results = pool.map(simulate, points, chunksize=1)
    if len(results) != len(points):
        sys.exit("level_sweep.py: %d of %d runs returned" % (len(results), len(points)))

    print("model %s, step %d, latency %d, %d runs in %.0f s"
          % (arguments.model_dir, arguments.step, arguments.latency, len(results), time.time() - start))
    print("taps  level  locked          few  last wrong   missed (phase ppm seed: words wrong in the last %d)"
          % SETTLED)
    for taps in numbers(arguments.taps):
        for level in numbers(arguments.levels):
            part = [result for result in results if result[0][6] == taps and result[0][5] == level]
            missed = [result for result in part if result[1] > CYCLES - SETTLED]
            few = [result for result in missed if result[2] <= FEW]
            locked = [result[1] for result in part if result[1] <= CYCLES - SETTLED]
            print("%4d  %5d  %4d of %4d  %4d  %11s  %s"
                  % (taps, level, len(part) - len(missed), len(part), len(few), max(locked) if locked else "-",
                     " ".join("%d %+d %08X: %d" % (point[0], point[1], point[2], late)
                              for point, _, late in missed if late > FEW)))
    missed = [result for result in results if result[1] > CYCLES - SETTLED]
    print("runs locked: %d of %d, missed %d, of which %d few"
          % (len(results) - len(missed), len(results), len(missed),
             sum(1 for result in missed if result[2] <= FEW)))
    if arguments.json:
        with open(arguments.json, "w") as file:
            json.dump([list(point) + [last, late] for point, last, late in results], file)


if __name__ == "__main__":
    main()
