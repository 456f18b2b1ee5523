#!/bin/bash
# Usage: scripts/release_runs.sh [NAME...]
# Runs `signoff run --release` on every level of both revisions, each into
# build/signoff/release/NAME, and lists each verdict. The release bars take
# nothing as pending, so a level whose miss stands in signoff/pending fails
# here. Every run runs whatever the others give; the script fails unless
# each gives SIGNOFF PASS. Named levels (for example ire_slice ire_top_a1)
# run alone, and the list then gives the last run of every level, or 'not
# run'. signoff refuses --record with --release ("write it in a run of
# your own"), so a level's figures are recorded by a run of their own.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff/release
mkdir -p "$out"
summary=$out/verdicts.txt

# Thread counts are pinned: the two tops take 4 each and the four partition
# runs 2 each, 16 threads on 15 cores.
runs=(ire_slice:2 ire_project:2 ire_top:4 ire_slice_a1:2 ire_project_a1:2 ire_top_a1:4)
chosen=("$@")

run_one() {
  local name=$1 threads=$2 start=$SECONDS code
  signoff run "signoff/$name.toml" --release -j "$threads" --out "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  echo "$code $((SECONDS - start))" > "$out/$name.status"
}

for entry in "${runs[@]}"; do
  name=${entry%%:*}
  if [ ${#chosen[@]} -eq 0 ] || [[ " ${chosen[*]} " == *" $name "* ]]; then
    rm -f "$out/$name.status"
    run_one "$name" "${entry##*:}" &
  fi
done
wait

status=0
: > "$summary"
for entry in "${runs[@]}"; do
  name=${entry%%:*}
  if [ ! -f "$out/$name.status" ]; then
    echo "$name: not run" | tee -a "$summary"
    status=1
    continue
  fi
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out/$name.log" | tail -n 1)
  read -r code seconds < "$out/$name.status"
  if [ -z "$verdict" ]; then
    verdict="no verdict (exit $code)"
  fi
  echo "$name: $verdict [exit $code, $seconds s]" | tee -a "$summary"
  case $verdict in
    "SIGNOFF PASS"*) [ "$code" = 0 ] || status=1 ;;
    *) status=1 ;;
  esac
done
exit $status
