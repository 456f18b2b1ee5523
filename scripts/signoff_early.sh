#!/bin/bash
# Usage: scripts/signoff_early.sh LEVEL...
set -uo pipefail
cd "$(dirname "$0")/.."

# Each level is judged on its newest placed database, else on its
# synthesized netlist. A level with neither fails.
mkdir -p build/signoff
status=0
for level in "$@"; do
  results=build/flow/$level/results/asap7/$level/base
  input=
  for candidate in 3_place.odb 3_3_place_gp.odb 2_floorplan.odb 1_2_yosys.v; do
    if [ -f "$results/$candidate" ]; then
      input=$results/$candidate
      break
    fi
  done
  echo "== $level: early checks"
  if [ -z "$input" ]; then
    echo "FAIL no placed database or netlist for $level in $results"
    status=1
    continue
  fi
  log=build/signoff/${level}_early.log
  signoff run "signoff/$level.toml" --early "$input" > "$log" 2>&1
  code=$?
  grep -E '^(PASS|FAIL|ERROR) |^ +fail |^ +error |^note' "$log" | head -n 60
  verdict=$(tail -n 1 "$log")
  echo "$input: $verdict"
  if [ $code -ne 0 ] || ! grep -q '^SIGNOFF PARTIAL' <<< "$verdict"; then
    status=1
  fi
done
exit $status
