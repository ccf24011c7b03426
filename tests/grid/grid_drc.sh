#!/usr/bin/env bash
# ============================================================================
# grid_drc.sh  Rule deck on a top floorplan's power grid
# ============================================================================
# Usage: tests/grid/grid_drc.sh FLOORPLAN.odb OUT_DIR [X0 Y0 X1 Y1]
# Streams the floorplan with the cell and tile GDS merged, keeps the metal
# and via layers (of the tile only its own M5, V5 and M6), clips the layout
# to the window in um if one is given, runs the flow's ASAP7 KLayout deck on
# it and counts the markers of each rule. GRID_TILE_VIEWS and GRID_LYT name
# the tile views and the flow's layer file of the variant.
set -euo pipefail

db=$(realpath "$1")
out=$2
window=${3:+$3 $4 $5 $6}
views=${GRID_TILE_VIEWS:-build/midge_lane/views}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"
out=$(realpath "$out")

# DEF of the floorplan
cat > "$out/write_def.tcl" <<TCL
read_db $db
write_def $out/grid.def
TCL
openroad -no_init -no_splash -exit "$out/write_def.tcl" > "$out/write_def.log" 2>&1

# Stream with the cells and tiles merged
tech=${GRID_LYT:-build/midge/objects/asap7/midge/base/klayout.lyt}
klayout -zz -rd design_name=midge -rd in_def="$out/grid.def" \
    -rd in_files="$(ls $platform/gds/asap7sc7p5t_28_*.gds | tr '\n' ' ') $views/midge_lane.gds" \
    -rd seal_file="" -rd out_file="$out/grid.gds" -rd tech_file="$tech" -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py > "$out/stream.log" 2>&1

# Back end only. The device layers, the tile's layers below its M6 pins and
# the followpin V1 arrays (some 16,000 cuts on each rail, the same in every
# grid) take the deck over an hour and hold nothing that the grid changes.
"${PYTHON_EXE:-python3}" - "$out/grid.gds" "$out/grid_metal.gds" $window <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("midge")
kept = {19, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
tile = layout.cell("midge_lane")
tile.clear_insts()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in kept or info.datatype != 0:
        layout.clear_layer(index)
    elif info.layer < 50:
        tile.shapes(index).clear()

# Window, in a top cell of its own
if len(sys.argv) == 7:
    box = db.DBox(*[float(value) for value in sys.argv[3:7]]).to_itype(layout.dbu)
    top = layout.cell(layout.clip(top.cell_index(), box))
for cell in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell, -1)
layout.write(sys.argv[2])
PY

# Deck, whole die
klayout -b -r $platform/drc/asap7.lydrc -rd in_gds="$out/grid_metal.gds" -rd report_file="$out/grid.lyrdb" \
    > "$out/drc.log" 2>&1

# Markers by rule
"${PYTHON_EXE:-python3}" - "$out/grid.lyrdb" <<'PY' | tee "$out/counts.txt"
import sys
import xml.etree.ElementTree as tree
counts = {}
for item in tree.parse(sys.argv[1]).getroot().iter('item'):
    rule = item.findtext('category').strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule in sorted(counts):
    print(f"{rule:24s} {counts[rule]:8d}")
print(f"{'total':24s} {sum(counts.values()):8d}")
PY
