#!/bin/bash
# Fails when a tool that the checks use is missing, so that nothing is skipped silently.
set -euo pipefail

if ! command -v make >/dev/null || ! command -v git >/dev/null; then
  apt-get update -qq
  apt-get install -y -qq make git
fi

missing=0
for tool in signoff verilator yosys openroad sta iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
for dir in /opt/orfs/flow/platforms/asap7 /opt/signoff; do
  if [ ! -d "$dir" ]; then
    echo "missing: $dir"
    missing=1
  fi
done
python3 -c "import numpy, yaml, tomllib" || missing=1
exit $missing
