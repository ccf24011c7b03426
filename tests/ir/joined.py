#!/usr/bin/env python3
# ============================================================================
# joined.py  Joined top and tile grid drop at 1.25 x peak
# ============================================================================

import argparse
import csv
import os
import re
import resource
import shlex
import subprocess
import sys
import time
import tomllib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import draw  # noqa: E402

SUPPLY = 0.70
LIMIT = 3.0

# Bump map: 12 columns by 3 rows, 16 um pads, VDD where column + row is even
BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
BUMP_COLUMNS = 12
BUMP_ROWS = 3
PAD = 16.0

# Each source point stands for a 6 um square of M9 under its pad
SOURCE_SIZE = 6.0


def fail(message):
    print(f"JOINED IR FAIL: {message}")
    sys.exit(1)


def setting(name, default):
    return os.environ.get(name, default)


# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

def read_sources(config):
    try:
        with open(config, "rb") as handle:
            power = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{config}: no [power] sources ({error})")
    sources = {}
    for net in ("VDD", "VSS"):
        points = power.get(net)
        if not points:
            fail(f"{config}: no sources for {net}")
        bumps = set()
        for entry in points:
            if len(entry) != 3 or entry[0] != "M9":
                fail(f"{config}: {net} source {entry} is not [\"M9\", x, y]")
            x, y = float(entry[1]), float(entry[2])
            column = round((x - BUMP_FIRST) / BUMP_PITCH)
            row = round((y - BUMP_FIRST) / BUMP_PITCH)
            centre_x, centre_y = BUMP_FIRST + BUMP_PITCH * column, BUMP_FIRST + BUMP_PITCH * row
            if abs(x - centre_x) > PAD / 2 or abs(y - centre_y) > PAD / 2:
                fail(f"{config}: {net} source ({x}, {y}) lies under no bump pad")
            if ("VDD" if (column + row) % 2 == 0 else "VSS") != net:
                fail(f"{config}: {net} source ({x}, {y}) lies under a bump of the other net")
            bumps.add((column, row))
        expected = {(column, row) for column in range(BUMP_COLUMNS) for row in range(BUMP_ROWS)
                    if ("VDD" if (column + row) % 2 == 0 else "VSS") == net}
        unfed = sorted(expected - bumps)
        if unfed or bumps - expected:
            fail(f"{config}: {net} bumps without a source: "
                 + " ".join(f"({BUMP_FIRST + BUMP_PITCH * c:g}, {BUMP_FIRST + BUMP_PITCH * r:g})" for c, r in unfed)
                 + (" and sources outside the bump map" if bumps - expected else ""))
        sources[net] = ([(float(x), float(y)) for _, x, y in points], len(bumps))
    return sources


def write_sources(sources, folder):
    for net, (points, _) in sources.items():
        volts = SUPPLY if net == "VDD" else 0.0
        with open(f"{folder}/{net}.vsrc", "w") as handle:
            for x, y in points:
                handle.write(f"{x:.3f}, {y:.3f}, {SOURCE_SIZE:.1f}, {volts:.2f}\n")


# ----------------------------------------------------------------------------
# Log and voltages
# ----------------------------------------------------------------------------

REPORT_FIELDS = {
    "Net": "net",
    "Total power": "power",
    "Worstcase IR drop": "worst",
    "Percentage drop": "percent",
}


def read_log(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    problems = [line for line in lines if line.startswith(("[ERROR", "JOINED ERROR", "Error"))
                or re.match(r"\[WARNING (PSM|ODB|ORD)-", line)]
    if problems:
        fail(f"{path}: " + "; ".join(problems[:5]))
    if "JOINED DONE" not in lines:
        fail(f"{path}: the run did not finish")

    tiles, reports, resistance = {}, {}, {}
    power = None
    report = None
    for line in lines:
        words = line.split()
        if line.startswith("JOINED TILE "):
            tiles[words[2]] = tuple(float(value) for value in words[3:7])
        elif line.startswith("JOINED POWER "):
            power = float(words[2]) * 1e-3
        elif line.startswith("########## IR report"):
            report = {}
        elif report is not None and line.startswith("######"):
            reports[report["net"]] = report
            report = None
        elif report is not None:
            key, _, value = line.partition(":")
            if key.strip() in REPORT_FIELDS:
                field = REPORT_FIELDS[key.strip()]
                text = value.split()[0] if value.split() else ""
                try:
                    report[field] = text if field == "net" else float(text)
                except ValueError:
                    fail(f"{path}: unparsed line '{line}'")
        elif m := re.match(r"\s+(M\d|V\d): (\S+) Ohm per (square|cut)$", line):
            resistance[m.group(1)] = float(m.group(2))

    for net in ("VDD", "VSS"):
        if net not in reports or set(reports[net]) != set(REPORT_FIELDS.values()):
            fail(f"{path}: no complete IR report for {net}")
    missing = [layer for layer in [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 9)]
               if resistance.get(layer, 0.0) <= 0.0]
    if missing:
        fail(f"{path}: no resistance for {' '.join(missing)}")
    if not tiles or power is None:
        fail(f"{path}: no tiles or no power total")
    return tiles, reports, resistance, power


def read_voltages(path, net):
    points = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                if len(row) != 6:
                    fail(f"{path}:{number}: {len(row)} fields")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {row}")
                points.append((x, y, SUPPLY - volts if net == "VDD" else volts))
    except OSError as error:
        fail(str(error))
    if not points:
        fail(f"{path}: no nodes")
    return numpy.array(points)


def regions(points, tiles):
    """Name the tile or strip that each point lies in."""
    x, y = points[:, 0], points[:, 1]
    boxes = sorted(tiles.items(), key=lambda item: item[1][0])
    names = numpy.full(len(points), "", dtype=object)
    names[y > max(box[3] for _, box in boxes)] = "north strip"
    names[y < min(box[1] for _, box in boxes)] = "south strip"
    band = names == ""
    names[band & (x < boxes[0][1][0])] = "west column"
    names[band & (x > boxes[-1][1][2])] = "east edge"
    for (west, west_box), (_, east_box) in zip(boxes, boxes[1:]):
        names[band & (x > west_box[2]) & (x < east_box[0])] = f"channel east of {west}"
    for name, (x0, y0, x1, y1) in boxes:
        names[(x >= x0) & (x <= x1) & (y >= y0) & (y <= y1)] = name
    if (names == "").any():
        fail("points outside every region")
    return names


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    flow_home = setting("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", default=setting("JOINED_TOP_DB", "build/midge/results/asap7/midge/base/6_final.odb"))
    parser.add_argument("--tile-db", default=setting("JOINED_TILE_DB", "build/midge_lane/results/asap7/midge_lane/base/6_final.odb"))
    parser.add_argument("--top-power", default=setting("JOINED_TOP_POWER", "build/signoff/midge/power/instances.tsv"))
    parser.add_argument("--tile-power", default=setting("JOINED_TILE_POWER", "build/signoff/midge_lane/power/instances.tsv"))
    parser.add_argument("--config", default=setting("JOINED_CONFIG", "signoff/midge.toml"))
    parser.add_argument("--scale", type=float, default=float(setting("JOINED_SCALE", "1.25")))
    parser.add_argument("--rc", default=setting("JOINED_RC", f"{flow_home}/platforms/asap7/setRC.tcl"))
    parser.add_argument("--out", default=setting("JOINED_OUT", "build/joined_ir"))
    parser.add_argument("--pictures", default=setting("JOINED_PICTURES", "runs/midge_joined_ir"))
    parser.add_argument("--openroad", default=setting("JOINED_OPENROAD", "openroad -no_init -no_splash -threads 1"))
    parser.add_argument("--memory-gb", type=float, default=float(setting("JOINED_MEMORY_GB", "12")))
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    arguments = parser.parse_args()

    for path in (arguments.top_db, arguments.tile_db, arguments.top_power, arguments.tile_power,
                 arguments.config, arguments.rc):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    sources = read_sources(arguments.config)
    write_sources(sources, arguments.out)
    for net, (points, bumps) in sources.items():
        print(f"{net} sources: {len(points)} points on {bumps} bumps")

    # Analysis
    environment = dict(os.environ,
                       JOINED_TOP_DB=arguments.top_db, JOINED_TILE_DB=arguments.tile_db,
                       JOINED_TOP_POWER=arguments.top_power, JOINED_TILE_POWER=arguments.tile_power,
                       JOINED_SOURCES=arguments.out, JOINED_SCALE=repr(arguments.scale),
                       JOINED_RC=arguments.rc, JOINED_OUT=arguments.out)
    log = f"{arguments.out}/joined.log"
    for net in ("VDD", "VSS"):
        if os.path.exists(f"{arguments.out}/{net}.voltage.csv"):
            os.remove(f"{arguments.out}/{net}.voltage.csv")
    start = time.monotonic()
    command = shlex.split(arguments.openroad) + ["-exit", os.path.join(os.path.dirname(__file__), "joined.tcl")]
    # The address space limit holds the run to its memory budget; a run
    # that needs more stops with an allocation error and fails.
    limit = int(arguments.memory_gb * 1024 ** 3)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                preexec_fn=lambda: resource.setrlimit(resource.RLIMIT_AS, (limit, limit))).returncode
    seconds = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"openroad: {seconds:.0f} s, {memory:.2f} GB peak, log {log}")
    if status != 0:
        lines = [line for line in open(log).read().splitlines() if line.strip()]
        errors = [line for line in lines if line.startswith(("[ERROR", "JOINED ERROR"))] or lines[-1:]
        warnings = sum(line.startswith("[WARNING") for line in lines)
        fail(f"openroad exited with {status} after {warnings} warnings: {'; '.join(errors) or 'no output'}")

    tiles, reports, resistance, power = read_log(log)
    print(f"flattened {len(tiles)} tiles, {power * 1e3:.2f} mW set")
    print("layer resistance: " + ", ".join(f"{layer} {value:.3g}" for layer, value in sorted(resistance.items())))
    for net in ("VDD", "VSS"):
        if abs(reports[net]["power"] - power) > 0.01 * power:
            fail(f"{net}: psm counted {reports[net]['power']:.4g} W of the {power:.4g} W set")

    # Judgement and maps
    failures = 0
    by_region = {}
    for net in ("VDD", "VSS"):
        points = read_voltages(f"{arguments.out}/{net}.voltage.csv", net)
        names = regions(points, tiles)
        index = points[:, 2].argmax()
        x, y, drop = points[index]
        percent = 100.0 * max(drop, reports[net]["worst"]) / SUPPLY
        ok = percent <= LIMIT
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'} joined {net}: {percent:.3f}% at {arguments.scale:g} x peak "
              f"(at most {LIMIT}%), {drop * 1000:.2f} mV at ({x:.2f}, {y:.2f}) in {names[index]}, "
              f"{len(points)} cell pins, psm worst {reports[net]['percent']:.2f}%")
        for name in set(names):
            by_region.setdefault(name, {})[net] = 100.0 * points[names == name, 2].max() / SUPPLY
        draw(points, LIMIT / 100.0 * SUPPLY * 1000.0, f"{arguments.pictures}_{net.lower()}.png", arguments.width)

    print(f"worst cell pin drop by region, % of {SUPPLY:.2f} V:")
    for name, worst in sorted(by_region.items(), key=lambda item: -max(item[1].values())):
        print(f"  {name:32s} VDD {worst.get('VDD', 0.0):6.3f}  VSS {worst.get('VSS', 0.0):6.3f}")

    if failures:
        fail(f"{failures} of 2 rails over {LIMIT}%")
    print("JOINED IR PASS")


if __name__ == "__main__":
    main()
