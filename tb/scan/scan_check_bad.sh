#!/bin/bash
# Usage: tb/scan/scan_check_bad.sh LEVEL NETLIST [BLOCK_NETLIST...] [-- SCAN_CHECK_OPTIONS...]
# Breaks a copy of a stitched netlist in two ways, and the scan check must fail on both.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
netlist=$2
shift 2
blocks=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  blocks+=("$1")
  shift
done
[ $# -gt 0 ] && shift
out=${SCAN_BAD_OUT:-$root/build/scan/bad/$level}
mkdir -p "$out"

# TIE ONE PIN
# The first scan flop in the file that is not a spare gets one pin tied low.
tie_pin() {
  awk -v pin="$1" '
    /^ *SDFH/ && !done && $2 !~ /^\\?spare_/ { flop = 1 }
    flop && index($0, "." pin "(") { sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)"); flop = 0; done = 1 }
    { print }
  ' "$netlist" > "$2"
  if cmp -s "$netlist" "$2"; then
    echo "FAIL no $1 pin of a scan flop found to tie in $netlist"
    exit 1
  fi
}

# SI TIED LOW
# This cuts the flop's chain.
tie_pin SI "$out/si_tied.v"
mkdir -p "$out/si_tied"
if python3 "$root/scripts/scan_check.py" "$level" "$out/si_tied.v" "${blocks[@]}" --out "$out/si_tied" "$@" \
    > "$out/si_tied.log" 2>&1; then
  cat "$out/si_tied.log"
  echo "FAIL the scan check passed a netlist with an SI pin tied low"
  exit 1
fi
grep -E '^FAIL chain [0-9]+ broken' "$out/si_tied.log" | head -n 3
grep '^SCAN FAIL' "$out/si_tied.log"
grep -q '^FAIL chain [0-9]* broken' "$out/si_tied.log" || { echo "FAIL the tied SI was not reported as a broken chain"; exit 1; }

# SE TIED LOW
# The chain still traces, so the shift simulation runs and must see the flop
# capture D.
tie_pin SE "$out/se_tied.v"
mkdir -p "$out/se_tied"
if python3 "$root/scripts/scan_check.py" "$level" "$out/se_tied.v" "${blocks[@]}" --out "$out/se_tied" "$@" \
    > "$out/se_tied.log" 2>&1; then
  cat "$out/se_tied.log"
  echo "FAIL the scan check passed a netlist with an SE pin tied low"
  exit 1
fi
grep -E '^FAIL .* SE is not driven by scan_en|^FAIL chain [0-9]+: [0-9]+ bits compared' "$out/se_tied.log" | head -n 3
grep '^SCAN FAIL' "$out/se_tied.log"
grep -qE '^FAIL chain [0-9]+: [0-9]+ bits compared, [1-9][0-9]* mismatches' "$out/se_tied.log" \
  || { echo "FAIL the shift simulation saw no mismatch with an SE pin tied low"; exit 1; }

echo "PASS the scan check fails a cut chain and a flop outside shift mode"
