# ============================================================================
# lock_sweep.py  Lane lock and eye monitor jumps over start phase and level
# ============================================================================

# Runs the start-up order of the integration notes (section 8.1) on the
# bit-exact tile model through the bench ADC and channel, as
# eco/eco3/level_sweep.py does, and also records every eye monitor jump
# with the number of edges since the last wrong decision before it. A run
# is locked when no decision is wrong in its last 1,000 of 5,000 cycles. A
# jump is "on a right lane" when no decision was wrong in the RIGHT edges
# before it.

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
RIGHT = 100


def worker_init(model_dir):
    global cases, lane, startup, TABLE
    sys.path.insert(0, os.path.abspath(model_dir))
    import midge_cases as cases
    import midge_channel as channel
    import midge_lane_model as lane
    import midge_loop_startup as startup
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
    jumps = []

    class Model(lane.LaneModel):
        def __init__(self, *arguments, **settings):
            settings["num_taps"] = taps
            super().__init__(*arguments, **settings)
            self.edges = 0

        def edge(self, *arguments, **settings):
            outputs = super().edge(*arguments, **settings)
            self.edges += 1
            if self.eye_jump:
                jumps.append(self.edges)
            return outputs

    run.model_class = Model
    run.run(TABLE)
    errors = run.error_edges
    right = [jump - max([edge for edge in errors if edge < jump], default=0) for jump in jumps]
    last = errors[-1] if errors else 0
    late = sum(1 for edge in errors if edge > CYCLES - SETTLED)
    return point, last, late, jumps, right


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
        sys.exit("lock_sweep.py: %d of %d runs returned" % (len(results), len(points)))

    print("model %s, step %d, latency %d, %d runs in %.0f s"
          % (arguments.model_dir, arguments.step, arguments.latency, len(results), time.time() - start))
    print("taps  level  locked         jumps  on right lanes   missed (phase ppm seed: words wrong in the last %d)"
          % SETTLED)
    for taps in numbers(arguments.taps):
        for level in numbers(arguments.levels):
            part = [result for result in results if result[0][6] == taps and result[0][5] == level]
            missed = [result for result in part if result[1] > CYCLES - SETTLED]
            jumps = sum(len(result[3]) for result in part)
            wrong = sum(1 for result in part for right in result[4] if right >= RIGHT)
            print("%4d  %5d  %4d of %4d  %5d  %14d   %s"
                  % (taps, level, len(part) - len(missed), len(part), jumps, wrong,
                     " ".join("%d %+d %08X: %d" % (point[0], point[1], point[2], late)
                              for point, _, late, _, _ in missed)))
    missed = [result for result in results if result[1] > CYCLES - SETTLED]
    wrong = [result for result in results if any(right >= RIGHT for right in result[4])]
    longest = max([right for result in results for right in result[4]], default=0)
    print("runs locked: %d of %d, missed %d" % (len(results) - len(missed), len(results), len(missed)))
    print("jumps: %d, on a lane right for %d edges or more: %d (in %d runs), longest right run before a jump: %d"
          % (sum(len(result[3]) for result in results), RIGHT,
             sum(1 for result in results for right in result[4] if right >= RIGHT), len(wrong), longest))
    if arguments.json:
        with open(arguments.json, "w") as file:
            json.dump([list(point) + [last, late, jumps, right] for point, last, late, jumps, right in results], file)


if __name__ == "__main__":
    main()
