#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# BENCH_OUT and RTL_DIR point the bench at another build folder or RTL copy
out=${BENCH_OUT:-build/bench}
export BENCH_OUT=$out
export RTL_DIR=${RTL_DIR:-rtl}
platform=/opt/orfs/flow/platforms/asap7
period_ns=0.8928
mkdir -p "$out/logs"

# MACRO MODELS
# The kit's fakeram models OR each write into the old word, so the copies
# used here store the written word as it is.
for macro in fakeram_256x128 fakeram_256x64 fakeram_32x46; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$platform/verilog/$macro.v" > "$out/$macro.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || grep -q '| (mem\[addr_in\])' "$out/$macro.v"; then
    echo "bench.sh: the write of $macro.v was not corrected" >&2
    exit 1
  fi
done

cat > "$out/ICGx1_ASAP7_75t_R.sv" <<'EOF'
// Behavioural model of the kit's integrated clock-gating cell.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
EOF

# FILE LISTS
# design.json gives the RTL, the bench and its runs. Without it the bench
# builds from rtl/*.sv and runs its own list. The macro and cell models
# are added unless the RTL list already holds them. Files under rtl/ are
# taken from RTL_DIR.
mapfile -t settings < <(python3 - <<'EOF'
import glob
import json
import os

default_runs = [
    '+test=workload',
    '+test=relu6_pad',
    '+test=shapes',
    '+test=stalls +seed=1',
    '+test=stalls +seed=2',
    '+test=core_reset +blocks=1',
    '+test=core_reset +blocks=2',
    '+test=ahb_reset +blocks=1',
    '+test=ahb_reset +blocks=2',
    '+test=ahb_errors',
    '+test=bad_shape',
    '+test=reset_races',
]
design = {}
if os.path.exists('design.json'):
    with open('design.json') as handle:
        design = json.load(handle)
bench = design.get('bench') or {}
files = design.get('files') or sorted(glob.glob('rtl/*.sv'))
rtl_dir = os.environ['RTL_DIR'].rstrip('/')
files = [rtl_dir + name[3:] if name.startswith('rtl/') else name for name in files]
out = os.environ['BENCH_OUT']
options = ['-I' + folder for folder in (design.get('inc') or []) + (bench.get('inc') or [])]
options += ['-D' + name for name in (design.get('defines') or []) + (bench.get('defines') or [])]
print('top ' + (bench.get('top') or 'ire_tb'))
models = [out + '/fakeram_256x128.v', out + '/fakeram_256x64.v', out + '/fakeram_32x46.v',
          'model/macros/fakeregfile_128x64.sv', out + '/ICGx1_ASAP7_75t_R.sv']
for name in files:
    print('rtl ' + name)
for name in models:
    if os.path.basename(name) not in [os.path.basename(source) for source in files]:
        print('rtl ' + name)
for name in bench.get('files') or ['tb/ire_tb.sv']:
    print('bench ' + name)
for option in options:
    print('option ' + option)
for run in bench.get('plusargs') or default_runs:
    print('run ' + run)
EOF
)

top=""
sources=()
options=()
runs=()
for line in "${settings[@]}"; do
  kind=${line%% *}
  value=${line#* }
  case $kind in
    top) top=$value ;;
    rtl|bench) sources+=("$value") ;;
    option) options+=("$value") ;;
    run) runs+=("$value") ;;
  esac
done
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "bench.sh: missing source $source" >&2
    exit 1
  fi
done

# BUILD
rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
     --top-module "$top" --Mdir "$out/obj" -o ire_bench "${options[@]}" \
     "${sources[@]}" > "$out/logs/build.log" 2>&1; then
  grep -E '^%Error' "$out/logs/build.log" | head -20 >&2
  echo "bench.sh: build failed, see $out/logs/build.log" >&2
  exit 1
fi

# RUNS
# Arguments, if any, keep the runs whose plusargs contain one of them.
# Every run starts once from zeros and once for each seed of BENCH_SEEDS
# (empty for none), with every variable that has no initial value, flops and
# memories included, at random. A start of zeros alone can hide a flop that
# reset does not clear or a check that reads state before reset.
seeds=(${BENCH_SEEDS-1 2 3})
all_runs=()
for run in "${runs[@]}"; do
  all_runs+=("$run")
  for seed in "${seeds[@]}"; do
    all_runs+=("$run +verilator+rand+reset+2 +verilator+seed+$seed")
  done
done
runs=("${all_runs[@]}")

failures=0
selected=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  if [ $# -gt 0 ]; then
    keep=0
    for pattern in "$@"; do
      case $run in *"$pattern"*) keep=1 ;; esac
    done
    [ $keep -eq 1 ] || continue
  fi
  selected=$((selected + 1))
  name=$(echo "$run" | sed 's/ +verilator+rand+reset+2 +verilator+seed+/ +start=/; s/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  start=$(date +%s%N)
  set +e
  "$out/obj/ire_bench" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(awk -v end="$(date +%s%N)" -v begin="$start" 'BEGIN { print (end - begin) / 1e9 }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-4s %6.2f s  %s\n' "$verdict" "$seconds" "$name"
  if [ $verdict = FAIL ]; then
    grep -E 'BENCH FAIL|%Error|Assertion' "$log" | head -3 | sed 's/^/       /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/       /' || true
done
total=$(awk -v end="$(date +%s%N)" -v begin="$total_start" 'BEGIN { print (end - begin) / 1e9 }')
printf 'bench: %d runs, %d failed, %.2f s\n' "$selected" "$failures" "$total"

if [ $selected -eq 0 ]; then
  echo "bench.sh: no run matches $*" >&2
  exit 1
fi
[ $failures -eq 0 ]
