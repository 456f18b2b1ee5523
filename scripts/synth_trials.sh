#!/bin/bash
# Usage: scripts/synth_trials.sh [mapping] [lanes]
# Synthesizes ire_slice with the project flow under other mapping settings or
# lane counts, side by side, and prints cells, flops, area and the worst slack
# of each netlist at the slow corner before any repair.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
work=$root/build/trials
config=$root/flow/ire_slice/config.mk
adders=$FLOW_HOME/platforms/asap7/yoSys/cells_adders_R.v
mkdir -p "$work"

# TRIALS
# Settings of a trial are separated by semicolons.
declare -A trials
groups=("$@")
[ ${#groups[@]} -gt 0 ] || groups=(mapping lanes)
for group in "${groups[@]}"; do
  case $group in
    mapping)
      trials[flow]=""
      trials[speed]="ABC_AREA=0"
      trials[adders_speed]="ADDER_MAP_FILE=$adders;ABC_AREA=0"
      trials[adders_booth]="ADDER_MAP_FILE=$adders;SYNTH_OPERATIONS_ARGS=-booth"
      ;;
    lanes)
      for lanes in 6 7 8 9 10; do
        trials[lanes_$lanes]="VERILOG_TOP_PARAMS=EXPAND_LANES $lanes"
      done
      ;;
    *)
      echo "synth_trials: unknown group $group" >&2
      exit 2
      ;;
  esac
done

# SYNTHESIS
for name in "${!trials[@]}"; do
  (
    IFS=';' read -r -a settings <<< "${trials[$name]}"
    rm -rf "$work/$name"
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" WORK_HOME="$work/$name" NUM_CORES=1 \
      "${settings[@]}" do-yosys-canonicalize do-yosys > "$work/$name.log" 2>&1
  ) &
done
wait

# TIMING AND COUNTS
slow_libs=$(make -s -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$work/print" print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')
status=0
printf "%-14s %8s %7s %10s %10s  %s\n" trial cells flops area_um2 slack_ps settings
for name in $(printf '%s\n' "${!trials[@]}" | sort); do
  base=$work/$name/results/asap7/ire_slice/base
  stat=$work/$name/reports/asap7/ire_slice/base/synth_stat.txt
  if [ ! -f "$base/1_2_yosys.v" ] || [ ! -f "$stat" ]; then
    echo "$name: synthesis failed, see $work/$name.log"
    status=1
    continue
  fi
  cells=$(awk '/design hierarchy/,0' "$stat" | awk '$NF == "cells" {n = $1} END {print n}')
  flops=$(awk '/design hierarchy/,0' "$stat" | awk '$3 ~ /^DFF/ {n = $1} END {print n}')
  area=$(awk '/Chip area for top module/ {print $NF}' "$stat")
  slack=$(cd "$base" && sta -no_init -exit /dev/stdin <<TCL 2>/dev/null | awk '/^worst slack/ {print $4}'
foreach lib {$slow_libs} { read_liberty \$lib }
read_verilog 1_2_yosys.v
link_design ire_slice
read_sdc $root/constraints/ire_slice.sdc
report_worst_slack -max
TCL
  )
  if [ -z "$slack" ]; then
    echo "$name: no slack from sta"
    status=1
    continue
  fi
  printf "%-14s %8s %7s %10.0f %10.1f  %s\n" "$name" "$cells" "$flops" "$area" "$slack" "${trials[$name]:-flow settings}"
done
exit $status
