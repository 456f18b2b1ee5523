#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

# With --rtl a0 the A1 testbench runs on the A0 RTL. Its A0 tests are then
# built with EXPECT_A0, so that they check the ID and STATUS bit 4 of A0,
# and the target passes only if every A1 test fails and every other passes.
rtl=a1
if [ $# -gt 0 ]; then
  if [ $# -ne 2 ] || [ "$1" != "--rtl" ] || { [ "$2" != a0 ] && [ "$2" != a1 ]; }; then
    echo "usage: scripts/bench_a1.sh [--rtl a0|a1]" >&2
    exit 2
  fi
  rtl=$2
fi
if [ $rtl = a1 ]; then
  tree=build/a1/src
  out=build/a1/bench
  patches="eco/a1/rtl.patch eco/a1/tb.patch eco/a1/bench.patch"
  defines=()
else
  tree=build/a1/a0
  out=build/a1/bench_a0
  patches="eco/a1/tb.patch eco/a1/bench.patch"
  defines=(-DEXPECT_A0)
fi
threads=4
platform=/opt/orfs/flow/platforms/asap7

fail_setup() {
  echo "bench_a1.sh: $1" >&2
  exit 1
}

# TREE AND CASES
rm -rf "$out"
mkdir -p "$out/logs"
ECO_OUT=$tree ECO_PATCHES=$patches scripts/eco_apply.sh || fail_setup "the patches do not apply"
cp -r model "$tree/"
rm -rf "$tree/model/__pycache__"
python3 model/gen_cases.py --revision A1 --out "$tree/tests/cases" > "$out/logs/cases.log" 2>&1 \
  || fail_setup "the A1 cases were not written, see $out/logs/cases.log"
if [ ${#defines[@]} -gt 0 ]; then
  python3 - "$tree/design.json" <<'EOF' || fail_setup "design.json of the A0 tree not written"
import json
import sys
with open(sys.argv[1]) as handle:
    design = json.load(handle)
design['bench']['defines'] = ['EXPECT_A0']
with open(sys.argv[1], 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
EOF
fi

results=$out/results.txt
: > "$results"
start=$(date +%s%N)

# TOP-LEVEL TESTBENCH
# The tree's copy of bench.sh reads the tree's design.json, testbench and
# cases; every run starts once from zeros and three times at random.
(cd "$tree" && BENCH_OUT="$root/$out/top" scripts/bench.sh) > "$out/top.log" 2>&1
grep -E '^(PASS|FAIL) ' "$out/top.log" | awk '{ print $1, $2, "top " $4 }' >> "$results"
if ! grep -q '^bench: ' "$out/top.log"; then
  tail -n 20 "$out/top.log"
  fail_setup "the top-level bench did not run, see $out/top.log"
fi

# UNIT TESTBENCHES
record() {
  local verdict=$1 seconds=$2 name=$3
  echo "$verdict $seconds unit $name" >> "$results"
}

run_unit() {
  local name=$1 log=$2
  shift 2
  local begin status seconds
  begin=$(date +%s%N)
  "$@" > "$log" 2>&1
  status=$?
  seconds=$(awk -v end="$(date +%s%N)" -v begin="$begin" 'BEGIN { printf "%.2f", (end - begin) / 1e9 }')
  if [ $status -eq 0 ] && grep -qE '^(PASS|ire_slice_tb: PASS)' "$log" \
     && ! grep -qE '^(FAIL|ERROR)|%Error|Assertion failed|\$error|%Fatal' "$log"; then
    record PASS "$seconds" "$name"
  else
    record FAIL "$seconds" "$name"
  fi
}

models=$out/models
mkdir -p "$models"
for macro in fakeram_256x128 fakeram_256x64; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$platform/verilog/$macro.v" > "$models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$models/$macro.v" || fail_setup "the write of $macro.v was not corrected"
done

verilate() {
  local top=$1 scale=$2 log=$3
  shift 3
  verilator --binary --timing --assert -j $threads --timescale "$scale" -Wno-fatal -Wno-lint -Wno-style \
    "${defines[@]}" --top-module "$top" --Mdir "$out/obj_$top" -o "$top" "$@" > "$log" 2>&1
}

# AHB block
if verilate ire_ahb_tb 1ns/1ps "$out/logs/build_ahb.log" \
     $tree/rtl/ire_reset_sync.sv $tree/rtl/ire_sync2.sv $tree/rtl/ire_ahb_regs.sv \
     $tree/rtl/ire_core_control.sv $tree/tb/unit/ire_ahb_tb.sv; then
  run_unit "ahb" "$out/logs/ahb.log" "$out/obj_ire_ahb_tb/ire_ahb_tb"
  run_unit "ahb a1_sync_latency" "$out/logs/ahb_a1_sync_latency.log" \
    "$out/obj_ire_ahb_tb/ire_ahb_tb" +a1_sync_latency
else
  record FAIL 0 "ahb build"
fi

# Project
project_files=()
for name in ire_project_control ire_clock_gate ire_staging ire_sram_256x64 ire_project_lane \
            ire_project_array ire_sram_256x128 ire_residual ire_requant ire_output_requant ire_project; do
  project_files+=("$tree/rtl/$name.sv")
done
if verilate ire_project_tb 1ps/1ps "$out/logs/build_project.log" \
     "$models/fakeram_256x64.v" "$models/fakeram_256x128.v" "${project_files[@]}" \
     "$tree/tb/unit/ire_project_tb.sv"; then
  for entry in "small:+seed=1" "mid:+seed=2 +abandon" "last_beat:+a1_clear"; do
    case_name=${entry%%:*}
    plusargs=${entry#*:}
    label="project $case_name ${plusargs//+/}"
    if [[ $plusargs == *a1_clear* ]]; then
      label="project a1_clear $case_name"
    fi
    vectors=$out/project/$case_name
    if python3 "$tree/tb/unit/project_vectors.py" "$case_name" "$vectors" > "$out/logs/vectors_$case_name.log" 2>&1; then
      run_unit "$label" "$out/logs/project_${case_name}.log" \
        "$out/obj_ire_project_tb/ire_project_tb" "+vectors=$vectors" $plusargs +verilator+rand+reset+2
    else
      record FAIL 0 "$label (vectors)"
    fi
  done
else
  record FAIL 0 "project build"
fi

# Slice, through its vector script, which builds under the tree
slice_case=small_wide
if python3 "$tree/tb/unit/slice_vectors.py" "$slice_case" --threads $threads > "$out/logs/slice_vectors.log" 2>&1; then
  run_unit "slice $slice_case" "$out/logs/slice_${slice_case}.log" \
    python3 "$tree/tb/unit/slice_vectors.py" "$slice_case" --run --threads $threads
  for cycle in 1 2 3; do
    run_unit "slice a1_row_conflict=$cycle $slice_case" "$out/logs/slice_row_conflict_$cycle.log" \
      python3 "$tree/tb/unit/slice_vectors.py" "$slice_case" --run --no-build "+row_conflict=$cycle"
  done
else
  record FAIL 0 "slice vectors"
fi

# SUMMARY
total=$(awk -v end="$(date +%s%N)" -v begin="$start" 'BEGIN { printf "%.1f", (end - begin) / 1e9 }')
awk '{ printf "%-4s %7.2f s  %s", $1, $2, $3; for (i = 4; i <= NF; i++) printf " %s", $i; printf "\n" }' "$results"
grep -E '^ +FIGURE' "$out/top.log" | sort | uniq -c | sed 's/^/figure /'
runs=$(wc -l < "$results")
failed=$(grep -c '^FAIL' "$results")
echo "bench_a1 ($rtl RTL): $runs runs, $failed failed, $total s"

if [ $rtl = a1 ]; then
  [ "$failed" -eq 0 ]
  exit
fi

# On the A0 RTL exactly the A1 tests must fail
status=0
while read -r verdict _ name; do
  case $name in
    *a1_*) [ "$verdict" = FAIL ] || { echo "FAIL the A1 test $name passed on the A0 RTL"; status=1; } ;;
    *)     [ "$verdict" = PASS ] || { echo "FAIL the A0 test $name failed on the A0 RTL"; status=1; } ;;
  esac
done < "$results"
a1_runs=$(grep -c 'a1_' "$results")
if [ $status -eq 0 ]; then
  echo "PASS bench_a1 on the A0 RTL: the $a1_runs A1 runs failed and the $((runs - a1_runs)) others passed"
fi
exit $status
