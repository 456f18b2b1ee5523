#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
level=ire_slice
config=$root/flow/$level/config.mk
work=$root/build/flow/$level
out=$root/build/a1/cone
mkdir -p "$out"

variants=${*:-base a1}
for variant in $variants; do
  for file in 6_final.odb 6_1_fill.sdc; do
    if [ ! -f "$work/results/asap7/$level/$variant/$file" ]; then
      echo "a1_cone: no $variant/$file in $work" >&2
      exit 1
    fi
  done
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" \
    NUM_CORES=${CONE_THREADS:-4} WORK_HOME="$work" FLOW_VARIANT=$variant run \
    RUN_SCRIPT="$root/flow/scripts/a1_cone.tcl" RUN_LOG_NAME_STEM=a1_cone CONE_OUT="$out" \
    > "$out/$variant.log" 2>&1 || {
    tail -n 20 "$out/$variant.log" >&2
    echo "a1_cone: the report of $variant failed, see $out/$variant.log" >&2
    exit 1
  }
  grep -q "^worst setup slack" "$out/$variant.txt" || { echo "a1_cone: no summary in $out/$variant.txt" >&2; exit 1; }
done
