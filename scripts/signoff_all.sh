#!/bin/bash
# Usage: scripts/signoff_all.sh
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff
times=build/signoff/times.log
: > "$times"

stamp() {
  echo "$(date -u +%FT%TZ) $*" | tee -a "$times"
}

# Runs one step, records its wall time and leaves its status in a file.
step() {
  local name=$1
  shift
  local start=$SECONDS
  stamp "start $name"
  "$@" > "build/signoff/$name.log" 2>&1
  local code=$?
  stamp "end $name status $code after $((SECONDS - start)) s"
  echo $code > "build/signoff/$name.status"
  return $code
}

level_signoff() {
  signoff run "signoff/$1.toml" -j "$2" --out "build/signoff/$1"
}

# PARTITIONS
# The slice (8 threads) and the project (6) build side by side, and each
# level's sign-off run starts as soon as its layout exists.
( step flow_ire_slice scripts/flow.sh ire_slice final && step signoff_ire_slice level_signoff ire_slice 2 ) &
slice=$!
( step flow_ire_project scripts/flow.sh ire_project final && step signoff_ire_project level_signoff ire_project 4 ) &
project=$!
wait $slice
wait $project

# TOP
# The top's levels check reads the partitions' sign-off reports, so its run
# starts after theirs.
status=0
for name in flow_ire_slice flow_ire_project signoff_ire_slice signoff_ire_project; do
  [ "$(cat build/signoff/$name.status 2>/dev/null)" = 0 ] || status=1
done
if [ "$(cat build/signoff/flow_ire_slice.status 2>/dev/null)" = 0 ] \
   && [ "$(cat build/signoff/flow_ire_project.status 2>/dev/null)" = 0 ]; then
  step abstracts make --no-print-directory abstracts || status=1
  step flow_ire_top scripts/flow.sh ire_top final || status=1
  step signoff_ire_top level_signoff ire_top 12 || status=1
else
  stamp "top not built: a partition flow failed"
  status=1
fi

# OWN CHECKS
for check in scan-check flat-timing targets ir-spread a1-map; do
  step "$check" make --no-print-directory "$check" || status=1
done

stamp "end status $status"
exit $status
