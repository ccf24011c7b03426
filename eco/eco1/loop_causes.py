# ============================================================================
# loop_causes.py  Timing loop failures separated by cause
# ============================================================================

import argparse
import json
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import loop_grid as grid

# Interpolator: frozen two-tap, or exact phase from the channel, either at
# quarter-LSB resolution (ideal) or through the 6-bit ADC (exact)
INTERPOLATORS = ("twotap", "ideal", "exact")

# mu: frozen clamp to 0..63, or signed 7 bits with the second sample on the
# side of its sign
MU_MODES = ("clamp", "signed")

# LMS: as the start-up order leaves it, or held to HOLD_UNTIL after release
LMS_MODES = ("order", "held")
HOLD_UNTIL = 2000

VARIANTS = [(interpolator, mu_mode, lms_mode)
            for lms_mode in LMS_MODES for mu_mode in MU_MODES for interpolator in INTERPOLATORS]

ADC = []
LAST = []
ORIGINAL_ADC = []


# ----------------------------------------------------------------------------
# Variant tile
# ----------------------------------------------------------------------------

def variant_classes(interpolator, mu_mode, lms_mode, fixed_mu=None):
    lane = grid.lane
    channel = grid.channel
    release = grid.cases.RESET_CYCLES + 1

    class RecordingAdc(ORIGINAL_ADC[0]):
        def __init__(self, *arguments, **settings):
            super().__init__(*arguments, **settings)
            ADC[:] = [self]

    class VariantLane(lane.LaneModel):
        def __init__(self, **settings):
            super().__init__(**settings)
            self.edge_count = 0
            self.signed_mu = self.mu
            self.x1_second = 0
            self.pending = 0
            self.log = []
            LAST[:] = [self]

        def ideal_word(self, edge, mu):
            adc = ADC[0]
            if not hasattr(adc, "pulse"):
                adc.pulse = {k: np.array(adc.table[k], dtype=np.int64) for k in channel.CURSORS}
            offsets = np.arange(-1, lane.POSITIONS - 1, dtype=np.int64)
            time = (25 * edge + offsets + channel.SYMBOL_OFFSET) * 64 + adc.phase(edge) + mu
            time[0] += adc.phase(edge - 1) - adc.phase(edge)
            m = time >> 6
            p = time & 63

            # Indexing the source extends its symbol list to the last one used.
            adc.symbols[int(m.max()) + 1]
            symbols = np.array(adc.symbols.symbols[int(m.min()) - 2:int(m.max()) + 2], dtype=np.int64)
            base = int(m.min()) - 2
            total = (symbols[m + 1 - base] * adc.pulse[-1][p] + symbols[m - base] * adc.pulse[0][p]
                     + symbols[m - 1 - base] * adc.pulse[1][p] + symbols[m - 2 - base] * adc.pulse[2][p])
            if interpolator == "exact":
                return 4 * np.clip((total + 128) >> 8, -32, 31)
            return np.clip((total + 32) >> 6, -128, 124)

        def signed_word(self, x1, x1_previous, x1_second, mu):
            extended = np.concatenate(([x1_second, x1_previous], x1))
            later = extended[2:]
            base = extended[1:-1]
            earlier = extended[:-2]
            if mu >= 0:
                return (64 * base + mu * (later - base) + 8) >> 4
            return (64 * base + mu * (base - earlier) + 8) >> 4

        def edge(self, adc_word, rst_n=1, **csr):
            self.edge_count += 1
            edge = self.edge_count
            in_reset = not self.rst_q
            r, code, history, config = self.r, self.code, self.history, self.config
            mu_before = self.signed_mu if mu_mode == "signed" else self.mu
            if fixed_mu is not None:
                mu_before = fixed_mu
            x1, x1_previous, x1_second = self.x1, self.x1_previous, self.x1_second

            # LMS held
            ctrl = config[lane.CTRL]
            ctrl_write = self.csr_write_q and self.csr_addr_q == lane.CTRL
            if lms_mode == "held" and edge < release + HOLD_UNTIL:
                config[lane.CTRL] = ctrl & 0x3

            outputs = super().edge(adc_word, rst_n, **csr)

            if lms_mode == "held" and not in_reset and not ctrl_write:
                self.config[lane.CTRL] = ctrl

            # unclamped mu from the state before the edge
            if in_reset:
                self.signed_mu = self.mu
            else:
                step = config[lane.CODE_STEP] or 1
                latency = config[lane.CODE_LATENCY]
                delayed = code if latency == 0 else history[latency - 1]
                pending = lane.wrap_signed(code - delayed, 8)
                self.signed_mu = min(max((r >> 24) + step * pending, -64), 63)
                self.pending = pending

            # interpolator of the word in x1 before this edge
            if interpolator in ("ideal", "exact"):
                self.product2 = 16 * self.ideal_word(edge - 1, mu_before)
                self.base2 = np.zeros(lane.POSITIONS, dtype=np.int64)
            elif mu_mode == "signed" or fixed_mu is not None:
                self.product2 = 16 * self.signed_word(x1, x1_previous, x1_second, mu_before)
                self.base2 = np.zeros(lane.POSITIONS, dtype=np.int64)
            self.x1_second = int(x1[lane.POSITIONS - 2])

            taps = self.taps()
            self.log.append((edge, self.code, self.r >> 24, self.mu, self.signed_mu, self.e_sum8,
                             taps[-1], taps[1], ADC[0].phase(edge), self.pending))
            return outputs

    return RecordingAdc, VariantLane


def setup_variant(variant, fixed_mu=None):
    if not ORIGINAL_ADC:
        ORIGINAL_ADC.append(grid.channel.Adc)
    adc_class, lane_class = variant_classes(*variant, fixed_mu=fixed_mu)
    grid.channel.Adc = adc_class
    return lane_class


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def worker_init(model_dir):
    grid.worker_init(model_dir)


def simulate(point):
    step, latency, sign, seed, order, variant = point
    lane_class = setup_variant(tuple(variant))
    run = grid.make_run(step, latency, sign, seed, order)
    run.model_class = lane_class
    run.run(grid.TABLE)
    edge = grid.lock_edge(run)
    release = grid.cases.RESET_CYCLES + 1
    return point, (None if edge is None else max(edge - release, 0))


def trace(point, every):
    step, latency, sign, seed, order, variant = point
    lane_class = setup_variant(tuple(variant))
    run = grid.make_run(step, latency, sign, seed, order)
    run.model_class = lane_class
    run.run(grid.TABLE)
    model = LAST[0]
    reference = grid.cases.reference_phase("step")
    release = grid.cases.RESET_CYCLES + 1
    errors = set(run.error_edges)
    lines = ["step %d, latency %d, %s, seed %08x, order %s, %s / %s / LMS %s: lock %s"
             % (step, latency, grid.offset_name(sign), seed, order, *variant,
                grid.lock_edge(run) and grid.lock_edge(run) - release),
             "",
             "   cycle  code  pend  mu range  signed range  phase  mean e_sum  cm1  cp1  wrong words",
             "  ------  ----  ----  --------  ------------  -----  ----------  ---  ---  -----------"]
    log = model.log
    for start in range(release, len(log) - every + 1, every):
        rows = log[start:start + every]
        edge, code, _, _, _, _, cm1, cp1, _, pend = rows[-1]
        mean = sum(row[5] for row in rows) / len(rows)
        clamped = [row[3] for row in rows]
        signed = [row[4] for row in rows]
        applied = [row[3] if variant[1] == "clamp" else row[4] for row in rows]
        phases = [((row[8] + value - reference + 32) % 64) - 32 for row, value in zip(rows, applied)]
        wrong = sum(1 for row in rows if row[0] in errors)
        lines.append("  %6d  %4d  %4d  %3d..%-3d  %5d..%-5d  %+5.0f  %+10.1f  %3d  %3d  %11d"
                     % (edge - release, code, pend, min(clamped), max(clamped), min(signed), max(signed),
                        sum(phases) / len(phases), mean, cm1, cp1, wrong))
    return "\n".join(lines)


def detector(point):
    """Mean e_sum with loop and LMS held, mu fixed and the sampling moved by offset."""
    mu, offset, taps, level = point
    lane = grid.lane
    lane_class = setup_variant(("twotap", "clamp", "order"), fixed_mu=mu)
    reference = grid.cases.reference_phase("step")
    run = grid.cases.LaneRun("detector", 800, freq_offset=0, initial_phase=offset + reference - mu,
                             check=(200, 801))
    cycle = grid.cases.start(run)
    cycle = run.write(cycle, lane.CTRL, 0x1)
    cycle = run.write(cycle, lane.SLICER_LEVEL, level)
    cycle = run.write(cycle, lane.TAP_PRE, taps[0])
    run.write(cycle, lane.TAP_POST1, taps[1])
    run.model_class = lane_class

    # The bench check places symbols by the ADC phase alone, so it is moved by
    # the fixed mu to judge the decisions at the total phase.
    symbol_phase = grid.cases.SYMBOL_PHASE
    grid.cases.SYMBOL_PHASE = symbol_phase + mu
    run.run(grid.TABLE)
    grid.cases.SYMBOL_PHASE = symbol_phase
    sums = [e_sum for _, _, e_sum in run.trace[200:]]
    wrong = 100.0 * run.symbol_errors / max(run.symbols_checked, 1)
    return point, sum(sums) / len(sums), wrong


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def variant_name(variant):
    return "%s/%s/%s" % variant


def causes(pool, grid_json, order, limit, variants):
    with open(grid_json) as handle:
        frozen = json.load(handle)
    failing = [tuple(row[:5]) for row in frozen if row[5] is None and row[4] == order]
    failing = failing[:limit] if limit else failing
    points = [failing_point + (variant,) for failing_point in failing for variant in variants]
    results = dict(((tuple(point[:5]), tuple(point[5])), edge)
                   for point, edge in pool.map(simulate, points, chunksize=2))
    print("failing runs of order %s: %d, each run in %d variants (lock in cycles, - none)"
          % (order, len(failing), len(variants)))
    print("variants: interpolator/mu/LMS, held means LMS off to cycle %d" % HOLD_UNTIL)
    print()
    header = "  STEP  LAT  OFFSET  SEED    " + "".join("%-21s" % variant_name(v) for v in variants)
    print(header)
    rows = []
    for point in failing:
        cells = [results[(point, variant)] for variant in variants]
        rows.append([list(point), cells])
        print("  %4d  %3d  %+6d  %04x  " % (point[0], point[1], 100 * point[2], point[3] & 0xFFFF)
              + "".join("%-21s" % ("-" if edge is None else edge) for edge in cells))
    print()
    print("variant totals (runs locked of %d failing)" % len(failing))
    for index, variant in enumerate(variants):
        print("  %-24s %d" % (variant_name(variant),
                              sum(1 for _, cells in rows if cells[index] is not None)))
    return rows


CLASSES = [
    ("clamp", ("twotap", "signed", "order")),
    ("LMS", ("twotap", "clamp", "held")),
    ("clamp+LMS", ("twotap", "signed", "held")),
    ("two-tap", ("exact", "clamp", "order")),
    ("two-tap", ("ideal", "clamp", "order")),
]


def classify(files):
    """First variant of CLASSES that locks names the cause of each failing run."""
    results = {}
    for name in files:
        with open(name) as handle:
            data = json.load(handle)
        variants = [tuple(variant) for variant in data["variants"]]
        for point, cells in data["rows"]:
            results.setdefault(tuple(point[:4]), {}).update(zip(variants, cells))
    print("cause of each failing run: the first of %s whose variant locks"
          % ", ".join("%s (%s)" % (name, variant_name(variant)) for name, variant in CLASSES))
    print()
    print("  STEP  LAT  OFFSET  SEED  cause")
    counts = {}
    for point in sorted(results, key=lambda point: (-point[2], point[0], point[1], point[3])):
        cells = results[point]
        cause = "none"
        for name, variant in CLASSES:
            if cells.get(variant) is not None:
                cause = name
                break
        counts[(point[2], cause)] = counts.get((point[2], cause), 0) + 1
        print("  %4d  %3d  %+6d  %04x  %s" % (point[0], point[1], 100 * point[2], point[3] & 0xFFFF, cause))
    print()
    print("  offset     cause       runs")
    for (sign, cause), count in sorted(counts.items(), key=lambda item: (-item[0][0], item[0][1])):
        print("  %-9s  %-10s  %4d" % (grid.offset_name(sign), cause, count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model-dir", default=os.path.join(grid.REPOSITORY, "model"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--causes", help="grid results (loop_grid.py --json) whose failing runs are rerun")
    parser.add_argument("--order", choices=grid.ORDERS, default="current")
    parser.add_argument("--limit", type=int, default=0)
    parser.add_argument("--interpolators", default=",".join(INTERPOLATORS))
    parser.add_argument("--json", help="file for the variant results")
    parser.add_argument("--trace", help="step,latency,sign,seed,interpolator,mu,lms")
    parser.add_argument("--every", type=int, default=100)
    parser.add_argument("--classify", help="variant result files, comma separated")
    parser.add_argument("--detector", action="store_true")
    parser.add_argument("--level", type=int, default=28)
    parser.add_argument("--taps", default="0,0;-4,-4")
    arguments = parser.parse_args()
    if arguments.jobs > 8:
        raise SystemExit("at most 8 processes")

    if arguments.classify:
        grid.load(arguments.model_dir)
        classify(arguments.classify.split(","))
        return

    with multiprocessing.Pool(arguments.jobs, initializer=worker_init,
                              initargs=(arguments.model_dir,)) as pool:
        if arguments.causes:
            chosen = arguments.interpolators.split(",")
            variants = [variant for variant in VARIANTS if variant[0] in chosen]
            rows = causes(pool, arguments.causes, arguments.order, arguments.limit, variants)
            if arguments.json:
                with open(arguments.json, "w") as handle:
                    json.dump({"variants": variants, "rows": rows}, handle)

        if arguments.trace:
            fields = arguments.trace.split(",")
            point = (int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3], 16),
                     arguments.order, tuple(fields[4:7]))
            print(pool.apply(trace, (point, arguments.every)))

        if arguments.detector:
            tap_sets = [tuple(int(value) for value in pair.split(","))
                        for pair in arguments.taps.split(";")]
            mus = (0, 4, 8, 12, 16, 20, 24)
            offsets = range(-32, 32, 2)
            points = [(mu, offset, taps, arguments.level)
                      for taps in tap_sets for mu in mus for offset in offsets]
            means = {point: (mean, wrong) for point, mean, wrong in pool.map(detector, points)}
            for taps in tap_sets:
                print("mean e_sum and wrong decisions (percent of symbols) against the sampling phase")
                print("(1/64 UI from the detector zero), loop and LMS held, taps %d and %d, slicer level %d,"
                      % (taps[0], taps[1], arguments.level))
                print("mu fixed")
                print()
                print("  phase  " + "".join("%14s" % ("mu %d" % mu) for mu in mus))
                for offset in offsets:
                    cells = ""
                    for mu in mus:
                        mean, wrong = means[(mu, offset, taps, arguments.level)]
                        cells += "%7.0f %5.1f " % (mean, wrong)
                    print("  %+5d  %s" % (offset, cells))
                print()


if __name__ == "__main__":
    main()
