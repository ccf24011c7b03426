#!/usr/bin/env python3
# ============================================================================
# ir_map.py  Static drop maps at 1.25 times peak power
# ============================================================================
"""Scale a sign-off drop run to 1.25 times peak power, map it and judge it.

Static drop is linear in current, so the drop at 1.25 times the peak
workload's power is 1.25 times the drop that sign-off's ir check found at
that power. Each level is held to its share of the 3% limit, and the two
levels together to 3% per rail.
"""

import argparse
import csv
import struct
import sys
import zlib

import numpy

SUPPLY = 0.70
SCALE = 1.25
SHARES = {"midge_lane": 0.75, "midge": 2.25}
TOTAL = 3.0


def fail(message):
    print(f"IR FAIL: {message}")
    sys.exit(1)


def read_drops(path, net):
    points = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                if len(row) != 6:
                    fail(f"{path}:{number}: {len(row)} fields")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {row}")
                drop = SUPPLY - volts if net == "VDD" else volts
                points.append((x, y, drop * SCALE))
    except OSError as error:
        fail(str(error))
    if not points:
        fail(f"{path}: no nodes")
    return numpy.array(points)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (90, 200, 80)),
             (0.8, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# 5 x 7 glyphs for the scale and the worst point label
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    " ": ["00000"] * 7,
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "V": ["10001", "10001", "10001", "10001", "01010", "01010", "00100"],
}

BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


def text_size(text, size):
    return (6 * len(text) - 1) * size, 7 * size


def draw_text(canvas, text, left, top, size, rgb):
    for number, character in enumerate(text):
        glyph = numpy.array([[bit == "1" for bit in line] for line in GLYPHS[character]])
        mask = numpy.kron(glyph, numpy.ones((size, size), dtype=bool))
        x = left + 6 * size * number
        region = canvas[top:top + 7 * size, x:x + 5 * size]
        region[mask[:region.shape[0], :region.shape[1]]] = rgb


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(points, limit_mv, path, width):
    x_max, y_max = points[:, 0].max(), points[:, 1].max()
    step = x_max / width
    height = max(1, int(y_max / step) + 1)
    grid = numpy.zeros((height, width + 1))
    columns = numpy.minimum((points[:, 0] / step).astype(int), width)
    rows = numpy.minimum((points[:, 1] / step).astype(int), height - 1)
    numpy.maximum.at(grid, (rows, columns), points[:, 2] * 1000.0)

    # Map, north at the top
    size = max(1, (width + 200) // 400)
    margin = 8 * size
    canvas = numpy.full((height + 42 * size, width + 1, 3), 255)
    for row in range(height):
        for column in range(width + 1):
            canvas[height - 1 - row, column] = colour(min(1.0, grid[row, column] / limit_mv))

    # Worst point ring and label
    worst = points[:, 2].argmax()
    centre_x, centre_y = columns[worst], height - 1 - rows[worst]
    radius = 5 * size
    across, down = numpy.meshgrid(numpy.arange(width + 1), numpy.arange(canvas.shape[0]))
    distance = numpy.hypot(across - centre_x, down - centre_y)
    canvas[abs(distance - radius) <= size + 1] = BLACK
    canvas[abs(distance - radius) <= size / 2 + 0.5] = WHITE

    label = f"{100.0 * points[worst, 2] / SUPPLY:.2f}%"
    label_width, label_height = text_size(label, size)
    box_width, box_height = label_width + 2 * size + 2, label_height + 2 * size + 2
    box_left = centre_x + radius + 2 * size
    if box_left + box_width > width + 1:
        box_left = centre_x - radius - 2 * size - box_width
    box_left = max(0, box_left)
    box_top = min(max(0, centre_y - box_height // 2), max(0, height - box_height))
    canvas[box_top:box_top + box_height, box_left:box_left + box_width] = BLACK
    canvas[box_top + 1:box_top + box_height - 1, box_left + 1:box_left + box_width - 1] = WHITE
    draw_text(canvas, label, box_left + size + 1, box_top + size + 1, size, BLACK)

    # Scale bar under the map
    limit_percent = round(limit_mv / (SUPPLY * 10.0), 6)
    bar_left, bar_right = margin + 10 * size, width + 1 - margin - 10 * size
    bar_top = height + margin
    bar_bottom = bar_top + 6 * size
    for column in range(bar_left, bar_right + 1):
        canvas[bar_top:bar_bottom, column] = colour((column - bar_left) / (bar_right - bar_left))
    canvas[bar_top - 1, bar_left - 1:bar_right + 2] = BLACK
    canvas[bar_bottom, bar_left - 1:bar_right + 2] = BLACK
    canvas[bar_top:bar_bottom, bar_left - 1] = BLACK
    canvas[bar_top:bar_bottom, bar_right + 1] = BLACK

    # Ticks on multiples of 0.05%
    parts = next((count for count in (4, 3, 5) if round(limit_percent * 20 / count, 6).is_integer()), 4)
    for part in range(parts + 1):
        column = bar_left + (bar_right - bar_left) * part // parts
        canvas[bar_bottom:bar_bottom + 2 * size, column - size // 2:column + size // 2 + 1] = BLACK
        value = f"{limit_percent * part / parts:.2f}"
        value_width, _ = text_size(value, size)
        left = min(max(0, column - value_width // 2), width + 1 - value_width)
        draw_text(canvas, value, left, bar_bottom + 3 * size, size, BLACK)

    caption = f"DROP IN % OF VDD ({SUPPLY:.2f} V)"
    caption_width, _ = text_size(caption, size)
    draw_text(canvas, caption, max(0, (width + 1 - caption_width) // 2), bar_bottom + 13 * size, size, BLACK)
    write_png(path, canvas)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SHARES))
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run of that level")
    parser.add_argument("out", help="prefix of the pictures")
    parser.add_argument("--other", help="the ir folder of the other level, for the sum of both")
    parser.add_argument("--width", type=int, default=600)
    arguments = parser.parse_args()

    share = SHARES[arguments.level]
    failures = 0
    worst = {}
    for net in ("VDD", "VSS"):
        points = read_drops(f"{arguments.ir_folder}/{net}.voltage.csv", net)
        index = points[:, 2].argmax()
        percent = 100.0 * points[index, 2] / SUPPLY
        worst[net] = percent
        draw(points, share / 100.0 * SUPPLY * 1000.0, f"{arguments.out}_{net.lower()}.png", arguments.width)
        ok = percent <= share
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'} {arguments.level} {net}: {percent:.3f}% at 1.25 x peak "
              f"(at most {share}%), {points[index, 2] * 1000:.2f} mV at ({points[index, 0]:.1f}, {points[index, 1]:.1f})")

        if arguments.other:
            other = read_drops(f"{arguments.other}/{net}.voltage.csv", net)
            total = percent + 100.0 * other[:, 2].max() / SUPPLY
            ok = total <= TOTAL
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'} both levels {net}: {total:.3f}% at 1.25 x peak (at most {TOTAL}%)")

    if failures:
        print(f"IR FAIL {arguments.level}: {failures} limits missed")
        sys.exit(1)
    print(f"IR PASS {arguments.level}")


if __name__ == "__main__":
    main()
