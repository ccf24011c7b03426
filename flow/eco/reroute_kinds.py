# ============================================================================
# reroute_kinds.py  Nets routed again by an ECO, sorted by their cause
# ============================================================================

# Reads the start and final DEF that the frozen check of the sign-off run
# writes (frozen/start.def, frozen/final.def) and sorts every net whose
# routing text differs: its connections changed, it has a new cell, a
# resized cell or a moved cell on it, or it kept all its pins and only its
# wires differ (a neighbour that the router moved). Nets added and removed
# are counted apart.

import argparse
import collections
import re
import sys


def parse(path):
    """Nets (routing text) and components (master, placement) of a DEF."""
    nets = {}
    components = {}
    section = None
    current = None
    text = []
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*)", line)
                if match:
                    components[match.group(1)] = (match.group(2), match.group(3).strip())
            elif section == "nets":
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1)
                    text = []
                text.append(line.strip())
                if line.rstrip().endswith(";") and current is not None:
                    nets[current] = " ".join(text)
                    current = None
    if not nets or not components:
        sys.exit("reroute_kinds.py: %s has no NETS or COMPONENTS section" % path)
    return nets, components


def connections(text):
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+ ROUTED")[0]))


def wires(text):
    return text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
arguments = parser.parse_args()

before, before_cells = parse(arguments.start)
after, after_cells = parse(arguments.final)
differ = [name for name in before if name in after and before[name] != after[name]]
kinds = collections.Counter()
for name in differ:
    pins_after = connections(after[name])
    pins_before = connections(before[name])
    if pins_after != pins_before:
        kinds["connections changed"] += 1
        continue
    if wires(after[name]) == wires(before[name]):
        kinds["same wires, other text"] += 1
        continue
    cells = {inst for inst, _ in pins_after if inst != "PIN"}
    if any(inst not in before_cells for inst in cells):
        kinds["a new cell on the net"] += 1
    elif any(before_cells[inst][0] != after_cells[inst][0] for inst in cells):
        kinds["a resized cell on the net"] += 1
    elif any(before_cells[inst][1] != after_cells[inst][1] for inst in cells):
        kinds["a moved cell on the net"] += 1
    else:
        kinds["same pins and cells, wires moved"] += 1

print("nets %d and %d: %d routed differently, %d added, %d removed"
      % (len(before), len(after), len(differ), len([n for n in after if n not in before]),
         len([n for n in before if n not in after])))
for kind, count in kinds.most_common():
    print("  %-34s %d" % (kind, count))
