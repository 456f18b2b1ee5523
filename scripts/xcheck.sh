#!/bin/bash
# Usage: scripts/xcheck.sh [RTL_DIR]
# Four-state simulation of ire_top in Icarus from both resets, with every
# flop unknown at the start: fails if a control output is unknown afterwards.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
out=${XCHECK_OUT:-$root/build/xcheck}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

# MACRO MODELS
# The kit's models without their specify blocks, which Icarus does not read,
# and with the write stored as it is, as in the testbench.
for macro in fakeram_256x128 fakeram_256x64 fakeram_32x46; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^\s*specify/,/^\s*endspecify/d' \
    "$platform/verilog/$macro.v" > "$out/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || { echo "XCHECK FAIL model of $macro not corrected"; exit 1; }
done
sed -n '/^cat > "\$out\/ICGx1_ASAP7_75t_R.sv"/,/^EOF$/p' "$root/scripts/bench.sh" | sed '1d;$d' > "$out/ICGx1_ASAP7_75t_R.sv"
grep -q 'module ICGx1_ASAP7_75t_R' "$out/ICGx1_ASAP7_75t_R.sv" || { echo "XCHECK FAIL no clock-gate model"; exit 1; }

# BUILD AND RUN
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f.split('/', 1)[1] for f in json.load(open(sys.argv[2]))['files']))" \
  "$rtl_dir" "$root/design.json")
iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s ire_xcheck_tb \
  "$root/tb/xcheck/ire_xcheck_tb.sv" $files "$out"/fakeram_*.v "$out/ICGx1_ASAP7_75t_R.sv" \
  "$root/model/macros/fakeregfile_128x64.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "XCHECK FAIL build"; exit 1; }
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep '^XCHECK' "$out/run.log" | head -n 20
grep -q '^XCHECK PASS' "$out/run.log" && ! grep -q '^XCHECK FAIL' "$out/run.log"
