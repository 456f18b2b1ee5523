#!/bin/bash
# Usage: scripts/signoff_function.sh LEVEL...
# Runs the sign-off tool's lock, design, bench, mutant and coverage checks for each level
# side by side, each into a folder of its own, and fails if any level fails.
set -uo pipefail
cd "$(dirname "$0")/.."

checks=lock,design,bench,mutants,coverage
mkdir -p build/signoff
pids=()
for level in "$@"; do
  signoff run "signoff/$level.toml" --only "$checks" -j 4 \
    --out "build/signoff/${level}_function" > "build/signoff/${level}_function.log" 2>&1 &
  pids+=($!)
done

status=0
index=0
for level in "$@"; do
  wait "${pids[$index]}"
  code=$?
  index=$((index + 1))
  log="build/signoff/${level}_function.log"
  verdict=$(tail -n 1 "$log")
  echo "== $level: $checks"
  grep -E '^(PASS|FAIL|ERROR) |^ +fail |^ +error |^figures' "$log"
  echo "$verdict"
  if [ $code -ne 0 ] || ! grep -q '^SIGNOFF PARTIAL' <<< "$verdict"; then
    status=1
  fi
done
exit $status
