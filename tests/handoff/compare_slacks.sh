#!/usr/bin/env bash
# ============================================================================
# compare_slacks.sh  Hand-off constraints against the flow's, port slacks
# ============================================================================
set -uo pipefail

usage() {
  echo "usage: tests/handoff/compare_slacks.sh [--only LEVEL/MODE/CORNER]... [--out DIR] [--fault]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

cases=()
out=
fault=0
while [ $# -gt 0 ]; do
  case $1 in
    --only)  [ $# -ge 2 ] || usage; cases+=("$2"); shift ;;
    --out)   [ $# -ge 2 ] || usage; out=$2; shift ;;
    --fault) fault=1 ;;
    *)       usage ;;
  esac
  shift
done

# The fault run damages one case only, unless told otherwise
if [ ${#cases[@]} -eq 0 ]; then
  if [ $fault -eq 1 ]; then
    cases=(midge_lane/func/slow)
  else
    for level in midge_lane midge; do
      for mode in func shift; do
        for corner in slow fast; do
          cases+=("$level/$mode/$corner")
        done
      done
    done
  fi
fi
out=${out:-${TMPDIR:-/tmp}/handoff_compare$([ $fault -eq 1 ] && echo _fault)}
mkdir -p "$out"

cpus=${COMPARE_CPUS:-11-14}
threads=${COMPARE_THREADS:-4}
limit=${COMPARE_TIMEOUT:-1800}
tolerance=0.5
handoff_dir=${HANDOFF_DIR:-build/handoff}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Liberty lists of make handoff
make_value() {
  make --no-print-directory --eval 'print-%: ; @echo "$($*)"' "print-$1" 2>/dev/null | tail -1
}

declare -A libs
libs[midge_lane/slow]=$(make_value LANE_LIBS)
libs[midge_lane/fast]=$(make_value LANE_FAST_LIBS)
libs[midge/slow]=$(make_value MIDGE_SLOW_LIBS)
libs[midge/fast]=$(make_value MIDGE_FAST_LIBS)

declare -A results
results[midge_lane]=$(make_value LANE_RESULTS)
results[midge]=$(make_value MIDGE_RESULTS)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One timing session
# Arguments are kind, SDC, level, corner and log stem.
session() {
  COMPARE_DB=${results[$3]}/6_final.odb COMPARE_SPEF=${results[$3]}/6_final.spef \
  COMPARE_LIBS="${libs[$3/$4]}" COMPARE_SDC=$2 COMPARE_KIND=$1 COMPARE_REPORT=$5.rpt \
    timeout "$limit" taskset -c "$cpus" openroad -no_init -no_splash -threads "$threads" \
    -exit tests/handoff/compare_slacks.tcl >"$5.log" 2>&1
}

# Figure of one check and group
figure() {
  grep -q '^COMPARE DONE' "$1" 2>/dev/null || return 0
  awk -v check="$2" -v group="$3" \
    '$1 == "Worst" && $2 == "slack" && $3 == check && $4 == group && $6 == "ps" && $5 ~ /^-?[0-9]+\.[0-9]+$/ { print $5 }' "$1"
}

# Port of largest difference
# A port that one side lacks or leaves unconstrained differs by missing.
port_difference() {
  awk '
    FNR == 1 { side++ }
    $1 == "Port" && $2 == "slack" && NF == 5 {
      seen[$3] = 1
      slack[side, $3, "setup"] = $4
      slack[side, $3, "hold"] = $5
    }
    END {
      split("setup hold", checks, " ")
      for (c = 1; c <= 2; c++) {
        check = checks[c]
        worst = -1; line = ""
        for (port in seen) {
          a = slack[1, port, check]; b = slack[2, port, check]
          if (a == "none" && b == "none") continue
          if (a !~ /^-?[0-9]+\.[0-9]+$/ || b !~ /^-?[0-9]+\.[0-9]+$/) {
            worst = 1e9; line = check " " port " " (a == "" ? "-" : a) " " (b == "" ? "-" : b) " missing"
            continue
          }
          d = b - a; m = d < 0 ? -d : d
          if (m > worst) { worst = m; line = sprintf("%s %s %s %s %.2f", check, port, a, b, d) }
        }
        if (line != "") print line
      }
    }' "$1" "$2"
}

# First maximum input delay, plus 20 ps
damage() {
  local source=$1 copy=$2
  awk '
    !done && /^[ \t]*set_input_delay/ && match($0, /-max[ \t]+-?[0-9]+(\.[0-9]*)?/) {
      split(substr($0, RSTART, RLENGTH), words, /[ \t]+/)
      figure = sprintf("%.1f", words[2] + 20)
      $0 = substr($0, 1, RSTART - 1) "-max " figure substr($0, RSTART + RLENGTH)
      done = 1
      print "Damaged line " NR ": " $0 > "/dev/stderr"
    }
    { print }
    END { exit !done }' "$source" >"$copy"
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

table=$out/table.txt
status=0
rows=()
ports=()
for case in "${cases[@]}"; do
  IFS=/ read -r level mode corner <<<"$case"
  case "$level/$mode/$corner" in
    midge_lane/func/slow|midge_lane/func/fast|midge_lane/shift/slow|midge_lane/shift/fast) ;;
    midge/func/slow|midge/func/fast|midge/shift/slow|midge/shift/fast) ;;
    *) echo "FAIL $case: no such level, mode or corner"; status=1; continue ;;
  esac

  flow_sdc=flow/$level/$mode.sdc
  handoff_sdc=$handoff_dir/$level/${level}_${mode}_${corner}.sdc
  stem=$out/${level}_${mode}_${corner}

  missing=
  for file in "$flow_sdc" "$handoff_sdc" "${results[$level]}/6_final.odb" "${results[$level]}/6_final.spef"; do
    [ -s "$file" ] || missing="$missing $file"
  done
  [ -n "${libs[$level/$corner]}" ] || missing="$missing Liberty list"
  if [ -n "$missing" ]; then
    echo "FAIL $case: missing$missing"
    status=1
    continue
  fi

  if [ $fault -eq 1 ]; then
    copy=$(mktemp --suffix .sdc)
    if ! damage "$handoff_sdc" "$copy"; then
      echo "FAIL $case: no maximum input delay to damage in $handoff_sdc"
      status=1
      rm -f "$copy"
      continue
    fi
    handoff_sdc=$copy
  fi

  echo "$case: flow $flow_sdc, hand-off $handoff_sdc"
  session flow "$flow_sdc" "$level" "$corner" "${stem}_flow" || echo "  flow session exited with $?"
  session handoff "$handoff_sdc" "$level" "$corner" "${stem}_handoff" || echo "  hand-off session exited with $?"
  grep -h '^Reference' "${stem}_flow.log" | sed 's/^/  /'
  [ $fault -eq 1 ] && rm -f "$copy"

  while read -r check port flow handoff difference; do
    if [ "$difference" = missing ]; then
      verdict=FAIL
    else
      verdict=$(awk -v d="$difference" -v t=$tolerance 'BEGIN { print (d > t || d < -t) ? "FAIL" : "pass" }')
    fi
    [ "$verdict" = pass ] || status=1
    echo "  $check, largest difference at a port: $port, flow $flow, hand-off $handoff ps ($verdict)"
    ports+=("$(printf '%-4s  %-10s %-5s %-4s  %-5s %-22s %9s %9s %8s' "$verdict" "$level" "$mode" \
      "$corner" "$check" "$port" "$flow" "$handoff" "$difference")")
  done < <(port_difference "${stem}_flow.log" "${stem}_handoff.log")
  count=$(grep -c '^Port slack' "${stem}_flow.log" || true)
  if [ "$count" -eq 0 ]; then
    echo "FAIL $case: no port slacks in ${stem}_flow.log"
    status=1
  fi

  for check in setup hold; do
    for group in inputs outputs all; do
      flow=$(figure "${stem}_flow.log" $check $group)
      handoff=$(figure "${stem}_handoff.log" $check $group)
      if [ -z "$flow" ] || [ -z "$handoff" ] || [[ $flow == *$'\n'* ]] || [[ $handoff == *$'\n'* ]]; then
        verdict=FAIL
        difference=missing
      else
        difference=$(awk -v a="$handoff" -v b="$flow" 'BEGIN { printf "%.2f", a - b }')
        verdict=$(awk -v d="$difference" -v t=$tolerance 'BEGIN { print (d > t || d < -t) ? "FAIL" : "pass" }')
      fi
      [ "$verdict" = pass ] || status=1
      rows+=("$(printf '%-4s  %-10s %-5s %-4s  %-5s %-7s %9s %9s %8s' "$verdict" "$level" "$mode" \
        "$corner" "$check" "$group" "${flow:--}" "${handoff:--}" "$difference")")
    done
  done
done

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

{
  printf '%-4s  %-10s %-5s %-4s  %-5s %-7s %9s %9s %8s\n' "" level mode corn check group flow hand-off diff
  for row in "${rows[@]}"; do
    echo "$row"
  done
} | tee "$table"

echo
echo "Largest difference of the slack through one port" | tee -a "$table"
{
  printf '%-4s  %-10s %-5s %-4s  %-5s %-22s %9s %9s %8s\n' "" level mode corn check port flow hand-off diff
  for row in "${ports[@]}"; do
    echo "$row"
  done
} | tee -a "$table"

failed=$(grep -c '^FAIL' "$table" || true)
echo
if [ $status -eq 0 ] && [ ${#rows[@]} -gt 0 ]; then
  echo "COMPARE PASS: ${#rows[@]} worst slacks and ${#ports[@]} port maxima within $tolerance ps ($out)"
  exit 0
fi
echo "COMPARE FAIL: $failed of $((${#rows[@]} + ${#ports[@]})) figures differ by more than $tolerance ps or are missing ($out)"
exit 1
