#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: scripts/check_floorplan.sh LEVEL [PLACED_ODB] [CONFIG_MK]}
results=$root/build/flow/$level/results/asap7/$level/base
odb=${2:-}
config=$(realpath "${3:-$root/flow/$level/config.mk}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The newest placement of the level, unless one is named.
if [ -z "$odb" ]; then
  for candidate in 3_place.odb 3_5_place_dp.odb 3_3_place_gp.odb; do
    if [ -f "$results/$candidate" ]; then
      odb=$results/$candidate
      break
    fi
  done
fi
if [ -z "$odb" ] || [ ! -f "$odb" ]; then
  echo "FAIL no placed database for $level; run scripts/flow.sh $level place first"
  exit 1
fi

# SETTINGS
setting() {
  make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" WORK_HOME=/tmp/check_floorplan \
    "print-$1" | sed "s/^$1: //"
}
limits=$root/signoff/$level.limits.toml
top_layer=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["routing"]["top_layer"])' "$limits")

export ODB_FILE=$odb FLOW_DIR=$root/flow TOP_LAYER_LIMIT=$top_layer
for name in MACRO_PLAN PIN_PLAN MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PIN_CHANNEL \
  UTILIZATION_ROUTED UTILIZATION_GROWTH UTILIZATION_WINDOW SCAN_PLAN SCAN_CHAIN_LIMIT; do
  value=$(setting $name)
  if [ -z "$value" ]; then
    echo "FAIL setting $name is empty in $config"
    exit 1
  fi
  export "$name=$value"
done

openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" 2>&1 | grep -E '^(PASS|FAIL|  |Database|[0-9]+ checks)'
