#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
ci=0
if [ "${1:-}" = "--ci" ]; then
  ci=1
  shift
fi
level=${1:-}
target=${2:-place}

# With --ci, synthesis stops at the netlist, placement after global
# placement, and the CI checks run on a placed database.
stages=(synth floorplan place cts route final)
if [ -z "$level" ] || [[ ! " ${stages[*]} " =~ " $target " ]]; then
  echo "usage: scripts/flow.sh [--ci] LEVEL [synth|floorplan|place|cts|route|final]" >&2
  exit 2
fi

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
# Placement and repair results depend on the thread count, so each level
# pins its own in FLOW_THREADS.
threads=$(sed -nE "s/^export FLOW_THREADS *= *([0-9]+)/\1/p" "$root/flow/$level/config.mk")
threads=${threads:-8}
config=$root/flow/$level/config.mk
work=$root/build/flow/$level
results=$work/results/asap7/$level/base
mkdir -p "$work"
if [ ! -f "$config" ]; then
  echo "flow: no configuration $config" >&2
  exit 2
fi

# SOURCES
# A level whose RTL or constraints are not written yet runs on the stub and
# the minimal SDC under build/flow.
overrides=()
if [ ! -f "$root/rtl/$level.sv" ]; then
  overrides+=("RTL_SEARCH=$root/build/flow/stub $root/rtl")
  echo "flow: $level runs on the stub in build/flow/stub"
fi
if [ ! -f "$root/constraints/$level.sdc" ]; then
  overrides+=("SDC_FILE=$root/build/flow/sdc/$level.sdc")
  echo "flow: $level runs on build/flow/sdc/$level.sdc"
fi

# The stage targets of ORFS have no dependencies among them and must run in
# order, so a parallel make above this script must not pass its job slots on.
orfs() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" WORK_HOME="$work" \
    NUM_CORES=$threads "${overrides[@]}" "$@"
}

# STAGE HASHES
variables=$(sed -nE 's/^\s*(override\s+)?(export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=.*/\3/p' \
  "$root/flow/common.mk" "$config" | sort -u)
variables="$variables VERILOG_FILES"
settings=$(orfs $(printf 'print-%s ' $variables))
declare -A hash rtl_hash
stage_hashes() {
  local netlist="" stage value by_rtl
  # Yosys names each source by its path from the flow's folder in src
  # attributes, which the layout never reads, so they are left out.
  if [ -f "$results/1_2_yosys.v" ] && [ -f "$results/1_2_yosys.sdc" ]; then
    netlist=$(cat "$results/1_2_yosys.v" "$results/1_2_yosys.sdc" | sed -E 's/\(\* src = "[^"]*" \*\)//g' \
      | sha256sum | cut -d' ' -f1)
  fi
  while read -r stage value by_rtl; do
    hash[$stage]=$value
    rtl_hash[$stage]=$by_rtl
  done < <(echo "$settings" | SYNTH_OUTPUT=$netlist PROJECT_ROOT=$root python3 "$root/flow/scripts/stage_hash.py")
}
stage_hashes
if [ "${FLOW_PRINT_HASHES:-0}" = 1 ]; then
  for stage in "${stages[@]}"; do
    echo "$stage ${hash[$stage]}"
  done
  exit 0
fi

declare -A result=(
  [synth]=1_synth.odb [floorplan]=2_floorplan.odb [place]=3_place.odb
  [cts]=4_cts.odb [route]=5_route.odb [final]=6_final.gds
)
declare -A steps=(
  [synth]="do-yosys-canonicalize do-yosys do-1_synth"
  [floorplan]="do-floorplan"
  [place]="do-place"
  [cts]="do-cts"
  [route]="do-route"
  [final]="do-finish do-gds"
)
if [ $ci = 1 ] && [ "$target" = synth ]; then
  # A netlist for the early checks, which at the top needs no partition views.
  result[synth]=1_2_yosys.v
  steps[synth]="do-yosys-canonicalize do-yosys"
fi
if [ $ci = 1 ]; then
  result[place]=3_3_place_gp.odb
  steps[place]="do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"
fi

# A result is valid when its recorded hash is either of its stage's hashes.
valid() {
  [ -f "$results/${result[$1]}" ] && [ -f "$results/${result[$1]}.hash" ] || return 1
  local recorded
  recorded=$(cat "$results/${result[$1]}.hash")
  [ "$recorded" = "${hash[$1]}" ] || [ "$recorded" = "${rtl_hash[$1]}" ]
}

# RUN FROM THE FIRST STALE STAGE
stale=0
for stage in "${stages[@]}"; do
  if [ $stale = 0 ] && valid "$stage"; then
    echo "flow: $level $stage is up to date"
  else
    if [ $stale = 0 ] && [ "$stage" != synth ]; then
      # Later results rest on this stage, so none of them stays valid.
      invalid=0
      for later in "${stages[@]}"; do
        [ "$later" = "$stage" ] && invalid=1
        [ $invalid = 1 ] && rm -f "$results/${result[$later]}.hash"
      done
      rm -f "$results/3_3_place_gp.odb.hash"
      [ "$stage" != route ] && rm -f "$results/5_1_grt.odb.hash"
    fi
    stale=1
    echo "flow: $level $stage running"
    if [ "$stage" = synth ]; then
      rm -f "$results/clock_period.txt"
    fi
    start=$(date +%s)
    stage_steps=${steps[$stage]}
    : > "$work/$stage.log"
    if [ "$stage" = route ] && [ $ci = 0 ]; then
      # Global routing and its repair take an hour or more on the project, so
      # their database keeps a hash of its own, and a detailed route that
      # stops (it was once killed for memory) resumes from it.
      if [ -f "$results/5_1_grt.odb" ] && [ "$(cat "$results/5_1_grt.odb.hash" 2>/dev/null)" = "${hash[route]}" ]; then
        echo "flow: $level global route is up to date, detailed route resumes from it"
      else
        rm -f "$results/5_1_grt.odb.hash"
        orfs do-5_1_grt 2>&1 | tee -a "$work/$stage.log" > /dev/null || {
          echo "flow: $level $stage failed, see $work/$stage.log and $work/logs" >&2
          tail -n 20 "$work/$stage.log" >&2
          exit 1
        }
        echo "${hash[route]}" > "$results/5_1_grt.odb.hash"
      fi
      stage_steps="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
    fi
    orfs $stage_steps 2>&1 | tee -a "$work/$stage.log" > /dev/null || {
      echo "flow: $level $stage failed, see $work/$stage.log and $work/logs" >&2
      tail -n 20 "$work/$stage.log" >&2
      exit 1
    }
    echo "${hash[$stage]}" > "$results/${result[$stage]}.hash"
    if [ "$stage" = place ] && [ $ci = 0 ]; then
      echo "${hash[$stage]}" > "$results/3_3_place_gp.odb.hash"
    fi
    echo "flow: $level $stage done in $(( $(date +%s) - start )) s"
    if [ "$stage" = synth ]; then
      # Later stages stay valid if the netlist came out as before.
      stage_hashes
      stale=0
    fi
  fi
  [ "$stage" = "$target" ] && break
done

python3 "$root/flow/scripts/summary.py" "$work" "$level" || true

# CI CHECKS
if [ $ci = 1 ] && [ "$target" != synth ]; then
  odb=$results/${result[$target]}
  sdc=$(orfs print-SDC_FILE | sed 's/^SDC_FILE: //')
  log=$work/ci_checks.log
  status=0
  ODB_FILE=$odb CHECK_SDC=$sdc CORNERS="slow fast" \
    SLOW_LIB_FILES="$(orfs print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
    FAST_LIB_FILES="$(orfs print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')" \
    openroad -no_init -no_splash -threads $threads -exit "$root/flow/scripts/ci_checks.tcl" \
    > "$log" 2>&1 || status=1

  grep -E '^CI: (PASS|FAIL)|^  ' "$log" || true
  if ! grep -q '^CI: done' "$log"; then
    echo "CI: FAIL the checks did not finish, see $log"
    tail -n 20 "$log"
    status=1
  fi
  exit $status
fi
