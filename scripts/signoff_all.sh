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
# level's sign-off run starts as soon as its layout exists. Revision A1 of
# each is then made by its ECO on A0's routed database and signed off.
partition() {
  local level=$1 threads=$2
  step flow_$level scripts/flow.sh $level final || return 1
  step signoff_$level level_signoff $level $threads
  step eco_a1_$level scripts/eco_a1.sh $level || return 1
  step signoff_${level}_a1 level_signoff ${level}_a1 $threads
}
partition ire_slice 2 &
slice=$!
partition ire_project 4 &
project=$!
wait $slice
wait $project

# TOP
# The top's levels check reads the partitions' sign-off reports, so its run
# starts after theirs.
status=0
for name in flow_ire_slice flow_ire_project signoff_ire_slice signoff_ire_project \
            eco_a1_ire_slice eco_a1_ire_project signoff_ire_slice_a1 signoff_ire_project_a1; do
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

# The top's A1 is made on the partitions' A1, and its levels check reads
# their A1 sign-off reports.
if [ "$(cat build/signoff/flow_ire_top.status 2>/dev/null)" = 0 ] \
   && [ "$(cat build/signoff/eco_a1_ire_slice.status 2>/dev/null)" = 0 ] \
   && [ "$(cat build/signoff/eco_a1_ire_project.status 2>/dev/null)" = 0 ]; then
  step eco_a1_ire_top scripts/eco_a1.sh ire_top || status=1
  if [ "$(cat build/signoff/eco_a1_ire_top.status)" = 0 ]; then
    step signoff_ire_top_a1 level_signoff ire_top_a1 12 || status=1
  fi
else
  stamp "top's A1 not built: the top's flow or a partition's A1 failed"
  status=1
fi

# OWN CHECKS
for check in scan-check flat-timing targets ir-spread a1-map; do
  step "$check" make --no-print-directory "$check" || status=1
done

stamp "end status $status"
exit $status
