#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/handoff.sh [--flow DIR] [--signoff DIR] [--out DIR] A0|A1"
flow=""
signoff=$root/build/signoff
out=$root/build/handoff
while [ $# -gt 1 ]; do
  case $1 in
    --flow) flow=$(realpath -m "$2"); shift 2 ;;
    --signoff) signoff=$(realpath -m "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
revision=$1

# REVISIONS
# A1's databases are the flow variant a1 beside A0's, and its sign-off runs
# have folders of their own.
flow=${flow:-$root/build/flow}
case $revision in
  A0) variant=base; run_suffix="" ;;
  A1) variant=a1; run_suffix=_a1 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
levels="ire_slice ire_project ire_top"
corners="SS TT FF"
modes="func shift"
declare -A view_corner=([SS]=slow [TT]=typical [FF]=fast)
clock_slew=15
session_limit=${HANDOFF_TIMEOUT_S:-3600}
start=$SECONDS

results() {
  echo "$flow/$1/results/asap7/$1/$variant"
}

signoff_run() {
  echo "$signoff/$1$run_suffix"
}

fail() {
  echo "HANDOFF FAIL $revision: $*"
  exit 1
}

# INPUTS
# Every input must be there before anything is written.
missing=()
inputs=0
for level in $levels; do
  for file in "$(results $level)"/6_final.{odb,gds,v} "$(signoff_run $level)/report.json" \
              "$root/constraints/$level.sdc" "$root/flow/$level/config.mk"; do
    inputs=$((inputs + 1))
    [ -s "$file" ] || missing+=("$file")
  done
  for corner in $corners; do
    inputs=$((inputs + 1))
    [ -s "$(signoff_run $level)/parasitics/$corner.spef" ] || missing+=("$(signoff_run $level)/parasitics/$corner.spef")
  done
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "HANDOFF FAIL $revision: ${#missing[@]} of $inputs inputs are missing or empty, no view written"
  for file in "${missing[@]}"; do
    echo "  missing $file"
  done
  exit 1
fi

# WORK FOLDERS
# The set is assembled in a staging folder and moved into place only once
# every view is written and checked. A set from an earlier run is removed
# first, so that a failed run never leaves one behind that looks current.
work=$out/work/$revision
staging=$work/staging
views=$work/views
logs=$work/logs
rm -rf "$out/$revision" "$work"
mkdir -p "$staging" "$views" "$logs" "$work/scripts"

# The Tcl scripts are copied first, so that an edit during the run cannot
# give the corners of one set different versions.
cp "$root/flow/scripts/handoff_views.tcl" "$root/flow/scripts/abstract.tcl" "$work/scripts/" \
  || fail "cannot copy the view scripts"
commit=$(git -C "$root" rev-parse HEAD 2>/dev/null) || fail "no git commit at $root"
changed=$(git -C "$root" status --porcelain -- flow constraints scripts/handoff.sh | wc -l)
echo "HANDOFF $revision: flow results $flow, sign-off runs $signoff/LEVEL$run_suffix"

# The sign-off run records the sha256 of the database and the GDS that it read.
recorded_hash() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
report, tail = sys.argv[1], sys.argv[2]
found = [digest for path, digest in json.load(open(report))["inputs"].items() if path.endswith(tail)]
print(found[0] if len(found) == 1 else "")
EOF
}

verdict() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$1"
}

# COPIES
# Each input is copied before it is read, since the flow may be rebuilding a
# level, and the copies of the database and the GDS must be the ones the
# sign-off run read.
declare -A source_hash
for level in $levels; do
  base=$(results $level)
  run=$(signoff_run $level)
  mkdir -p "$staging/$level" "$work/$level"
  cp "$base/6_final.odb" "$work/$level/6_final.odb" || fail "cannot copy $base/6_final.odb"
  cp "$base/6_final.gds" "$staging/$level/$level.gds" || fail "cannot copy $base/6_final.gds"
  cp "$base/6_final.v" "$staging/$level/$level.v" || fail "cannot copy $base/6_final.v"
  for corner in $corners; do
    cp "$run/parasitics/$corner.spef" "$staging/$level/${level}_$corner.spef" || fail "cannot copy $run/parasitics/$corner.spef"
  done

  for kind in odb gds; do
    copy=$work/$level/6_final.odb
    [ $kind = gds ] && copy=$staging/$level/$level.gds
    actual=$(sha256sum "$copy" | cut -d' ' -f1)
    expected=$(recorded_hash "$run/report.json" "results/asap7/$level/$variant/6_final.$kind")
    [ -n "$expected" ] || fail "$run/report.json records no single 6_final.$kind of $level"
    if [ "$actual" != "$expected" ]; then
      fail "$base/6_final.$kind ($actual) is not the one that $run read ($expected)"
    fi
    source_hash[$level,$kind]=$actual
  done
  source_hash[$level,verdict]=$(verdict "$run/report.json")
  echo "HANDOFF $revision: $level database and GDS match sign-off run $run (${source_hash[$level,verdict]})"
done

# SESSIONS
# One openroad session for each corner's Liberty and each mode's SDC, with
# two threads, in ORFS with the level's own configuration.
session() {
  local level=$1 name=$2
  shift 2
  local log=$logs/${level}_$name.log
  local begin=$SECONDS
  timeout "$session_limit" make --no-print-directory -C "$FLOW_HOME" run \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$work/$level/orfs" \
    NUM_CORES=2 \
    RUN_SCRIPT="$work/scripts/handoff_views.tcl" \
    RUN_LOG_NAME_STEM="$name" \
    ABSTRACT_DIR="$views" \
    HANDOFF_DIR="$work/$level" \
    "$@" > "$log" 2>&1
  local status=$?
  echo "HANDOFF $revision: $level $name, $((SECONDS - begin)) s, exit $status"
  [ $status -eq 124 ] && fail "$level $name ran past $session_limit s, see $log"
  [ $status -eq 0 ] || fail "$level $name exited with $status, see $log"
  if grep -q '^\[ERROR' "$log"; then
    fail "$level $name: $(grep -m 1 '^\[ERROR' "$log")"
  fi
}

for level in $levels; do
  # The top reads the partitions' views written just before it. Its
  # configuration lists them for the slow and fast corners only.
  typical_libs=()
  if [ $level = ire_top ]; then
    typical_libs=('TYPICAL_LIB_FILES=$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(foreach p,$(PARTITIONS),$(ABSTRACT_DIR)/$(p)_typical.lib)')
  fi

  # LIBERTY AND LEF
  # The slow session comes first, because it writes the LEF.
  for corner in $corners; do
    name=${view_corner[$corner]}
    session $level liberty_$name HANDOFF_STEP=liberty ABSTRACT_CORNER=$name \
      ABSTRACT_ODB="$work/$level/6_final.odb" ABSTRACT_CLOCK_SLEW=$clock_slew "${typical_libs[@]}"
    [ -s "$views/${level}_$name.lib" ] || fail "no Liberty $views/${level}_$name.lib"
    cp "$views/${level}_$name.lib" "$staging/$level/${level}_$corner.lib"
  done
  [ -s "$views/$level.lef" ] || fail "no LEF $views/$level.lef"
  cp "$views/$level.lef" "$staging/$level/$level.lef"

  # NETLIST
  # The flow's final netlist must be the one that its database gives.
  if ! cmp -s "$work/$level/$level.odb.v" "$staging/$level/$level.v"; then
    fail "$(results $level)/6_final.v differs from the netlist of 6_final.odb"
  fi

  # SDC OF EACH MODE
  # Any SPEF line that names no object of the database fails the session,
  # because the port budgets would then rest on a partly annotated tree.
  for mode in $modes; do
    session $level sdc_$mode HANDOFF_STEP=sdc HANDOFF_MODE=$mode \
      HANDOFF_ODB="$work/$level/6_final.odb" HANDOFF_SPEF="$staging/$level/${level}_SS.spef"
    log=$logs/${level}_sdc_$mode.log
    if grep -qE '^\[WARNING STA-[0-9]+\] .*\.spef line' "$log"; then
      fail "$level sdc_$mode: $(grep -cE '^\[WARNING STA-[0-9]+\] .*\.spef line' "$log") unmatched SPEF lines, the first: $(grep -m 1 -E '^\[WARNING STA-[0-9]+\] .*\.spef line' "$log")"
    fi
    [ -s "$work/$level/${level}_$mode.sdc" ] || fail "no SDC $work/$level/${level}_$mode.sdc"
    cp "$work/$level/${level}_$mode.sdc" "$staging/$level/${level}_$mode.sdc"
  done
done

# MANIFEST
{
  echo "# Fatwood-IRE hand-off views, revision $revision"
  echo "# written $(date -u +%FT%TZ) by scripts/handoff.sh"
  echo "# commit $commit"
  if [ "$changed" -gt 0 ]; then
    echo "# the working tree differed from that commit in $changed files under flow/, constraints/ or scripts/handoff.sh"
  fi
  for script in abstract.tcl handoff_views.tcl; do
    echo "# flow/scripts/$script sha256 $(sha256sum "$work/scripts/$script" | cut -d' ' -f1)"
  done
  for level in $levels; do
    echo "# $level database $(results $level)/6_final.odb sha256 ${source_hash[$level,odb]}"
    echo "# $level sign-off run $(signoff_run $level), verdict ${source_hash[$level,verdict]}"
  done
  echo "# sha256  bytes  file"
  (cd "$staging" && find . -type f | sed 's|^\./||' | sort | while read -r file; do
    echo "$(sha256sum "$file" | cut -d' ' -f1)  $(stat -c %s "$file")  $file"
  done)
} > "$work/manifest.txt"
mv "$work/manifest.txt" "$staging/manifest.txt"

files=$(grep -vc '^#' "$staging/manifest.txt")
expected=$(( $(wc -w <<< "$levels") * (3 + 2 * $(wc -w <<< "$corners") + $(wc -w <<< "$modes")) ))
[ "$files" -eq "$expected" ] || fail "$files files in the set, expected $expected"

rm -f "$work"/*/6_final.odb "$views"/*.spef
mv "$staging" "$out/$revision"
echo "HANDOFF PASS $revision: $files files, $(du -sh "$out/$revision" | cut -f1), $((SECONDS - start)) s, in $out/$revision"
