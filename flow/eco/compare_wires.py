# ============================================================================
# compare_wires.py  Routed nets that differ between two DEF files
# ============================================================================

import argparse
import re
import sys


def nets(path):
    """Routing text of every regular net, by name."""
    result = {}
    inside = False
    current = None
    text = []
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
                text = []
            text.append(line.strip())
            if line.rstrip().endswith(";") and current is not None:
                result[current] = " ".join(text)
                current = None
    if not inside:
        sys.exit("compare_wires.py: %s has no NETS section" % path)
    return result


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--same", action="store_true", help="fail unless every net is routed alike")
arguments = parser.parse_args()

before = nets(arguments.before)
after = nets(arguments.after)
differ = sorted(name for name in before if name in after and before[name] != after[name])
removed = sorted(name for name in before if name not in after)
added = sorted(name for name in after if name not in before)
print("nets %d and %d: %d routed differently, %d removed, %d added"
      % (len(before), len(after), len(differ), len(removed), len(added)))
for name in differ[:20]:
    print("differs  %s" % name)
if arguments.same and (differ or removed or added):
    print("FAIL the routes differ")
    sys.exit(1)
