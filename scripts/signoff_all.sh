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

# Waits until each named step has left its status, and fails unless every
# one of them passed.
await() {
  local name
  for name in "$@"; do
    until [ -f "build/signoff/$name.status" ]; do
      sleep 20
    done
  done
  for name in "$@"; do
    [ "$(cat "build/signoff/$name.status")" = 0 ] || return 1
  done
}

# Leaves the status of a step that cannot run, so that no one waits for it.
not_run() {
  local name
  for name in "$@"; do
    stamp "not run $name"
    echo "not run" > "build/signoff/$name.status"
  done
}

rm -f build/signoff/*.status

# PARTITIONS
# The slice (8 threads) and the project (6) build side by side. Each level's
# sign-off run starts as soon as its layout exists, and revision A1 of each
# is then made by its ECO on A0's routed database (4 threads) and signed off,
# while the top builds.
partition() {
  local level=$1 threads=$2
  if ! step flow_$level scripts/flow.sh $level final; then
    not_run signoff_$level eco_a1_$level signoff_${level}_a1
    return 1
  fi
  step signoff_$level level_signoff $level $threads
  if ! ECO_THREADS=4 step eco_a1_$level scripts/eco_a1.sh $level; then
    not_run signoff_${level}_a1
    return 1
  fi
  step signoff_${level}_a1 level_signoff ${level}_a1 $threads
}
partition ire_slice 2 &
slice=$!
partition ire_project 4 &
project=$!

# TOP
# The top builds once both partitions' layouts exist, on their routed views.
# Its levels check reads the partitions' sign-off reports, so its run waits
# for theirs (whatever their verdict).
top_a0() {
  await signoff_ire_slice signoff_ire_project
  step signoff_ire_top level_signoff ire_top 8 || return 1
}
# The own checks read A0's sign-off runs of every level.
own_checks() {
  local check code=0
  for check in scan-check flat-timing targets ir-spread a1-map; do
    step "$check" make --no-print-directory "$check" || code=1
  done
  return $code
}
# The top's A1 is made on the partitions' A1 databases as soon as they
# exist, whatever the partitions' A1 verdicts, and its levels check reads
# their A1 sign-off reports, so its run waits for those.
top_a1() {
  if ! await eco_a1_ire_slice eco_a1_ire_project; then
    stamp "top's A1 not built: a partition's A1 ECO failed"
    not_run eco_a1_ire_top signoff_ire_top_a1
    return 1
  fi
  ECO_THREADS=6 step eco_a1_ire_top scripts/eco_a1.sh ire_top || { not_run signoff_ire_top_a1; return 1; }
  await signoff_ire_slice_a1 signoff_ire_project_a1
  step signoff_ire_top_a1 level_signoff ire_top_a1 8
  local code=0
  for check in scan-check-a1 flat-timing-a1; do
    step "$check" make --no-print-directory "$check" || code=1
  done
  return $code
}
status=0
if await flow_ire_slice flow_ire_project; then
  step abstracts make --no-print-directory abstracts || status=1
  if step flow_ire_top scripts/flow.sh ire_top final; then
    top_a1 &
    top_a1_job=$!
    top_a0 || status=1
    own_checks || status=1
    wait $top_a1_job || status=1
  else
    not_run signoff_ire_top eco_a1_ire_top signoff_ire_top_a1
    status=1
  fi
else
  stamp "top not built: a partition flow failed"
  not_run abstracts flow_ire_top signoff_ire_top eco_a1_ire_top signoff_ire_top_a1
  status=1
fi
wait $slice
wait $project

for name in flow_ire_slice flow_ire_project signoff_ire_slice signoff_ire_project \
            eco_a1_ire_slice eco_a1_ire_project signoff_ire_slice_a1 signoff_ire_project_a1 \
            flow_ire_top signoff_ire_top eco_a1_ire_top signoff_ire_top_a1; do
  [ "$(cat build/signoff/$name.status 2>/dev/null)" = 0 ] || status=1
done

stamp "end status $status"
exit $status
