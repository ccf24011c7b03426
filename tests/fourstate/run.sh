#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset simulation of the top in Icarus
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/fourstate}
mkdir -p "$out"
cd "$root"

command -v iverilog >/dev/null || { echo "FOURSTATE FAIL: iverilog not found"; exit 1; }

# RTL of both levels, with the clock gate cell's behaviour
design=${FOURSTATE_DESIGN:-designs/midge.json}
sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")

if ! iverilog -g2012 -o "$out/fourstate.vvp" -s midge_fourstate_tb \
       tests/models/ICGx1_ASAP7_75t_L.v $sources tests/fourstate/midge_fourstate_tb.v \
       >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "FOURSTATE FAIL: compile error"
  exit 1
fi

timeout 300 vvp -n "$out/fourstate.vvp" >"$out/sim.log" 2>&1 || true
cat "$out/sim.log"
grep -q '^FOURSTATE PASS' "$out/sim.log" || { echo "FOURSTATE FAIL: see $out/sim.log"; exit 1; }
