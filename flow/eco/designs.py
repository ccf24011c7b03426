# ============================================================================
# designs.py  Design descriptions of the patched copy
# ============================================================================

import json
import os
import sys

source = sys.argv[1]
runs = json.load(open(sys.argv[2])) if os.path.exists(sys.argv[2]) else {}


def moved(path):
    return os.path.join(source, path)


for name in ("midge_lane", "midge"):
    path = os.path.join(source, "designs", name + ".json")
    design = json.load(open(path))
    design["files"] = [moved(file) for file in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(file) for file in bench["files"]]
    bench["data"] = [moved(folder) for folder in bench["data"]]
    for run in runs.get(name, []):
        if run in bench["plusargs"]:
            sys.exit("designs.py: %s already runs %s" % (name, run))
        bench["plusargs"].append(run)
    if len(bench["plusargs"]) > 12:
        sys.exit("designs.py: %s has %d bench runs, more than 12" % (name, len(bench["plusargs"])))
    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
