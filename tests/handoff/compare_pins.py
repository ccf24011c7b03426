#!/usr/bin/env python3
# ============================================================================
# compare_pins.py  Rebuilt LEF against committed LEF and port table
# ============================================================================
"""Compare a rebuilt abstract LEF with the committed one and the port table.

The outline, and each pin's direction, use, layers, edge and shapes, must
equal those of the committed LEF. The signal pins must be exactly the ports
of the level's table in the interface specification, with its directions,
widths and edges. Any difference, a missing file or an unparsed line fails.
"""

import argparse
import os
import re
import shutil
import sys
import tempfile

TABLES = {"midge": "Top ports", "midge_lane": "Tile ports"}
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}
SIDES = ("north", "south", "east", "west")

# A port at an edge's centre lies within 5% of the edge length of its middle
CENTRE_SHARE = 0.05

# The moved-pin fault shifts one pin along its edge by this much (um)
FAULT_SHIFT = 1.0

MACRO_KEYWORDS = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"}
HEADER_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class Failure(Exception):
    pass


def report(line):
    print(line, flush=True)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})

    def rects(self):
        return sorted(self.shapes)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}


def statements(path):
    """Yields (line number, words) of each statement, comments dropped."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Failure(f"missing or unreadable file {path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line.replace(";", " ; ").split()


def read_lef(path):
    macros = {}
    units = None
    macro = pin = None
    layer = None
    block = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]

        # Header and units
        if macro is None:
            if keyword in HEADER_KEYWORDS:
                continue
            if keyword == "UNITS":
                block = "UNITS"
                continue
            if block == "UNITS":
                if keyword == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
                    units = int(words[2])
                elif words[:2] == ["END", "UNITS"]:
                    block = None
                else:
                    raise Failure(f"unparsed line {where}: {' '.join(words)}")
                continue
            if keyword == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                continue
            if words == ["END", "LIBRARY"]:
                continue
            raise Failure(f"unparsed line {where}: {' '.join(words)}")

        if units is None:
            raise Failure(f"{path}: no UNITS DATABASE MICRONS ahead of the macro")

        def dbu(text):
            try:
                return round(float(text) * units)
            except ValueError:
                raise Failure(f"unparsed number '{text}' at {where}")

        # Blockages are read past, shapes not compared
        if block == "OBS":
            if keyword == "END" and len(words) == 1:
                block = None
            elif keyword not in ("LAYER", "RECT"):
                raise Failure(f"unparsed line {where}: {' '.join(words)}")
            continue

        # Pin
        if pin is not None:
            if keyword == "PORT":
                block = "PORT"
                layer = None
            elif keyword == "END" and len(words) == 1 and block == "PORT":
                block = None
            elif keyword == "END" and len(words) == 2 and words[1] == pin.name:
                macro.pins[pin.name] = pin
                pin = None
            elif keyword == "LAYER" and block == "PORT" and len(words) >= 2:
                layer = words[1]
            elif keyword == "RECT" and block == "PORT" and layer and len(words) == 6 and words[5] == ";":
                x1, y1, x2, y2 = (dbu(word) for word in words[1:5])
                pin.shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "DIRECTION" and len(words) == 3:
                pin.direction = words[1]
            elif keyword == "USE" and len(words) == 3:
                pin.use = words[1]
            elif keyword in PIN_KEYWORDS:
                pass
            else:
                raise Failure(f"unparsed line {where}: {' '.join(words)}")
            continue

        # Macro
        if keyword == "PIN" and len(words) == 2:
            if words[1] in macro.pins:
                raise Failure(f"pin {words[1]} given twice at {where}")
            pin = Pin(words[1])
        elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
            macro.size = (dbu(words[1]), dbu(words[3]))
        elif keyword == "OBS" and len(words) == 1:
            block = "OBS"
        elif keyword == "END" and len(words) == 2 and words[1] == macro.name:
            macros[macro.name] = macro
            macro = None
        elif keyword in MACRO_KEYWORDS:
            pass
        else:
            raise Failure(f"unparsed line {where}: {' '.join(words)}")

    if macro is not None or pin is not None:
        raise Failure(f"{path}: ends inside macro {macro.name if macro else ''}")
    if not macros:
        raise Failure(f"{path}: no macro")
    return macros, units


def side_of(rect, size):
    """The die edge nearest the centre of a shape."""
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    distances = {"south": y, "north": size[1] - y, "west": x, "east": size[0] - x}
    return min(SIDES, key=lambda side: distances[side])


def sides(pin, size):
    return sorted({side_of(rect, size) for _, rect in pin.shapes})


# ----------------------------------------------------------------------------
# Port table of the interface specification
# ----------------------------------------------------------------------------

def read_table(path, title):
    """Rows of the first simple table under the section title, by header."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"missing or unreadable file {path}: {error.strerror}")

    start = None
    for index, line in enumerate(lines[:-1]):
        if re.fullmatch(rf"\d+\s+{re.escape(title)}", line.strip()) and re.fullmatch(r"=+", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise Failure(f"{path}: no section '{title}'")

    border = re.compile(r"=+( +=+)+")
    borders = []
    text = []
    for index in range(start, len(lines)):
        line = lines[index]
        if border.fullmatch(line.rstrip()):
            borders.append(index)
            if len(borders) == 3:
                break
        elif not borders:
            if re.fullmatch(r"=+|-+", line.strip()) and index > start:
                break
            text.append(line)
    if len(borders) != 3:
        raise Failure(f"{path}: section '{title}' has no complete table")

    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        values = []
        for number, (begin, end) in enumerate(columns):
            stop = columns[number + 1][0] if number + 1 < len(columns) else len(line)
            values.append(line[begin:stop].strip())
        return values

    header = cells(lines[borders[0] + 1])
    rows = []
    for index in range(borders[1] + 1, borders[2]):
        line = lines[index]
        if not line.strip():
            continue
        if any(line[begin - 1:begin].strip() for begin, _ in columns[1:] if begin < len(line)):
            raise Failure(f"unparsed table line {path}:{index + 1}: {line.strip()}")
        rows.append((index + 1, dict(zip(header, cells(line)))))
    return header, rows, "\n".join(text)


def expected_ports(path, level):
    """{pin name: (direction, side, centred)} from the level's port table."""
    title = TABLES[level]
    header, rows, text = read_table(path, title)
    edge_column = next((name for name in header if name.startswith("Edge")), None)
    for name in ("Port", "Dir", "Width"):
        if name not in header:
            raise Failure(f"{path}: table '{title}' has no column {name}")
    if edge_column is None:
        raise Failure(f"{path}: table '{title}' has no column Edge")

    lanes = None
    match = re.search(r"Lane L \((\d+) to (\d+)", " ".join(text.split()))
    if match:
        lanes = range(int(match.group(1)), int(match.group(2)) + 1)

    ports = {}
    for number, row in rows:
        where = f"{path}:{number}"
        port = row["Port"]
        direction = DIRECTIONS.get(row["Dir"])
        edge = row[edge_column].lower().split()
        if not re.fullmatch(r"[a-z][a-z0-9_]*?(_L)?", port) or direction is None or not row["Width"].isdigit() \
                or not edge or edge[0] not in SIDES:
            raise Failure(f"unparsed table row {where}: {' | '.join(row.values())}")
        centred = "centre" in edge or any("centre" in row[name].lower() for name in header if name.endswith("use"))
        width = int(row["Width"])

        names = [port]
        if port.endswith("_L"):
            if lanes is None:
                raise Failure(f"{where}: lane port {port} with no lane range in the section")
            names = [f"{port[:-2]}_{lane}" for lane in lanes]
        for name in names:
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                if bit in ports:
                    raise Failure(f"{where}: port {bit} listed twice")
                ports[bit] = (direction, edge[0], centred)
    if not ports:
        raise Failure(f"{path}: table '{title}' has no rows")
    return ports


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def um(value, units):
    return f"{value / units:g}"


def shape_text(shapes, units):
    return " ".join(f"{layer}({','.join(um(v, units) for v in rect)})" for layer, rect in shapes[:2]) + \
        (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def compare_lefs(built, committed, units):
    failures = []
    if built.size != committed.size:
        failures.append(f"outline SIZE {' BY '.join(um(v, units) for v in built.size or ())} rebuilt, "
                        f"{' BY '.join(um(v, units) for v in committed.size or ())} committed")
    for name in sorted(set(committed.pins) - set(built.pins)):
        failures.append(f"{name}: in the committed LEF only")
    for name in sorted(set(built.pins) - set(committed.pins)):
        failures.append(f"{name}: in the rebuilt LEF only")
    for name in sorted(set(built.pins) & set(committed.pins)):
        new, old = built.pins[name], committed.pins[name]
        if (new.direction, new.use) != (old.direction, old.use):
            failures.append(f"{name}: {new.direction} {new.use} rebuilt, {old.direction} {old.use} committed")
        if sides(new, built.size) != sides(old, committed.size):
            failures.append(f"{name}: side {','.join(sides(new, built.size))} rebuilt, "
                            f"{','.join(sides(old, committed.size))} committed")
        if new.layers() != old.layers():
            failures.append(f"{name}: layer {','.join(new.layers())} rebuilt, {','.join(old.layers())} committed")
        elif new.rects() != old.rects():
            added = sorted(set(new.rects()) - set(old.rects()))
            removed = sorted(set(old.rects()) - set(new.rects()))
            failures.append(f"{name}: position {shape_text(added, units) or 'none'} rebuilt, "
                            f"{shape_text(removed, units) or 'none'} committed")
    return failures


def compare_table(built, ports, units):
    failures = []
    signal = {name: pin for name, pin in built.pins.items() if pin.use not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        failures.append(f"{name}: in the port table, not in the rebuilt LEF")
    for name in sorted(set(signal) - set(ports)):
        failures.append(f"{name}: in the rebuilt LEF, not in the port table")
    for name in sorted(set(signal) & set(ports)):
        pin = signal[name]
        direction, side, centred = ports[name]
        if pin.direction != direction:
            failures.append(f"{name}: {pin.direction} in the LEF, {direction} in the port table")
        if not pin.shapes:
            failures.append(f"{name}: no shape in the LEF")
            continue
        found = sides(pin, built.size)
        if found != [side]:
            failures.append(f"{name}: on {','.join(found)} in the LEF, {side} in the port table")
        elif centred:
            along = 0 if side in ("north", "south") else 1
            length = built.size[along]
            centre = sum((rect[along] + rect[along + 2]) / 2 for _, rect in pin.shapes) / len(pin.shapes)
            if abs(centre - length / 2) > CENTRE_SHARE * length:
                failures.append(f"{name}: at {um(centre, units)} um along the {side} edge of {um(length, units)} um, "
                                f"not within {CENTRE_SHARE:.0%} of its centre as the port table says")
    return failures


# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

def move_pin(source, target, name):
    """Copies the LEF with every shape of one pin shifted along its edge."""
    macros, _ = read_lef(source)
    size = next(iter(macros.values())).size
    pin = next(iter(macros.values())).pins.get(name)
    if pin is None or not pin.shapes:
        raise Failure(f"fault: no pin {name} with shapes in {source}")
    side = side_of(pin.shapes[0][1], size)
    dx, dy = (FAULT_SHIFT, 0.0) if side in ("north", "south") else (0.0, FAULT_SHIFT)

    with open(source) as handle:
        lines = handle.readlines()
    inside = moved = False
    with open(target, "w") as handle:
        for line in lines:
            words = line.split()
            if words[:2] == ["PIN", name]:
                inside = True
            elif words[:2] == ["END", name]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}RECT  {x1 + dx:g} {y1 + dy:g} {x2 + dx:g} {y2 + dy:g} ;\n"
                moved = True
            handle.write(line)
    if not moved:
        raise Failure(f"fault: pin {name} has no RECT line in {source}")
    report(f"fault: {name} moved {FAULT_SHIFT:g} um along the {side} edge in a copy of {source}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TABLES))
    parser.add_argument("built", help="the rebuilt LEF")
    parser.add_argument("committed", help="the committed LEF")
    parser.add_argument("spec", help="the interface specification (reStructuredText)")
    parser.add_argument("--fault", choices=["move-pin"], help="damage a copy of the rebuilt LEF first")
    parser.add_argument("--pin", default="clk_core", help="the pin that the fault moves")
    arguments = parser.parse_args()
    level = arguments.level

    scratch = None
    try:
        built_path = arguments.built
        if arguments.fault:
            scratch = tempfile.mkdtemp(prefix="compare_pins_")
            damaged = os.path.join(scratch, os.path.basename(built_path))
            move_pin(built_path, damaged, arguments.pin)
            built_path = damaged

        built_macros, built_units = read_lef(built_path)
        committed_macros, committed_units = read_lef(arguments.committed)
        if built_units != committed_units:
            raise Failure(f"database units {built_units} rebuilt, {committed_units} committed")
        for path, macros in ((built_path, built_macros), (arguments.committed, committed_macros)):
            if level not in macros:
                raise Failure(f"{path}: no macro {level}")
            if macros[level].size is None:
                raise Failure(f"{path}: macro {level} has no SIZE")
        built = built_macros[level]
        committed = committed_macros[level]
        ports = expected_ports(arguments.spec, level)
    except Failure as failure:
        report(f"PINS FAIL {level}: {failure}")
        return 1
    finally:
        if scratch:
            shutil.rmtree(scratch, ignore_errors=True)

    units = built_units
    signal = sum(pin.use not in ("POWER", "GROUND") for pin in built.pins.values())
    report(f"{level}: outline {um(built.size[0], units)} x {um(built.size[1], units)} um, "
           f"{len(built.pins)} pins ({signal} signal), {len(ports)} port bits in '{TABLES[level]}'")

    failures = 0
    for title, found in (("committed LEF", compare_lefs(built, committed, units)),
                         ("port table", compare_table(built, ports, units))):
        for line in found[:20]:
            report(f"FAIL {line}")
        if len(found) > 20:
            report(f"FAIL and {len(found) - 20} more differences from the {title}")
        report(f"{'pass' if not found else 'FAIL'}  {level} against the {title}: {len(found)} differences")
        failures += len(found)

    if failures:
        report(f"PINS FAIL {level}: {failures} differences")
        return 1
    report(f"PINS PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
