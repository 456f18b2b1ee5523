#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/flat_timing.sh [--source signoff|final|placed] [--mode func|shift] [--corner ss|ff] [--out DIR]"
source=signoff
mode=func
corners="ss ff"
out=$root/build/flat_timing
while [ $# -gt 0 ]; do
  case $1 in
    --source) source=$2; shift 2 ;;
    --mode) mode=$2; shift 2 ;;
    --corner) corners=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
case "$source/$mode" in
  signoff/func | signoff/shift | final/func | final/shift | placed/func | placed/shift) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
for corner in $corners; do
  [[ $corner = ss || $corner = ff ]] || { echo "$usage" >&2; exit 2; }
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
export FLAT_SDC=${FLAT_SDC:-constraints/ire_top.sdc}
export SIGNOFF_MODE=$mode
export FLAT_INSERTION_LIMIT_PS=${FLAT_INSERTION_LIMIT_PS:-600}
export FLAT_SKEW_LIMIT_PS=${FLAT_SKEW_LIMIT_PS:-100}
export FLAT_ENTRY_LIMIT_PS=${FLAT_ENTRY_LIMIT_PS:-300}
export FLAT_PARTITION_LIMIT_PS=${FLAT_PARTITION_LIMIT_PS:-280}
export FLAT_UNANNOTATED_LIMIT=${FLAT_UNANNOTATED_LIMIT:-0}
levels="ire_top ire_slice ire_project"
flow=${FLAT_FLOW_DIR:-$root/build/flow}
declare -A signoff_dir=(
  [ire_top]=${FLAT_TOP_DIR:-$root/build/signoff/ire_top}
  [ire_slice]=${FLAT_SLICE_DIR:-$root/build/signoff/ire_slice}
  [ire_project]=${FLAT_PROJECT_DIR:-$root/build/signoff/ire_project}
)
declare -A extraction=([ss]=SS [ff]=FF)
declare -A netlist spef
mkdir -p "$out"

# INPUTS
# signoff: each level's sign-off run, with parasitics extracted per corner.
# final: the flow's final netlists and its one extraction, for both corners.
# placed: netlists and parasitics estimated from the placed databases.
case $source in
  signoff)
    for level in $levels; do
      netlist[$level]=${signoff_dir[$level]}/layout/final.v
      for corner in $corners; do
        spef[$level,$corner]=${signoff_dir[$level]}/parasitics/${extraction[$corner]}.spef
      done
    done
    ;;
  final)
    for level in $levels; do
      results=$flow/$level/results/asap7/$level/base
      netlist[$level]=$results/6_final.v
      for corner in $corners; do
        spef[$level,$corner]=$results/6_final.spef
      done
    done
    ;;
  placed)
    estimates=$out/placed
    mkdir -p "$estimates"
    pids=()
    for level in $levels; do
      odb=$flow/$level/results/asap7/$level/base/3_place.odb
      if [ ! -f "$odb" ]; then
        echo "FLAT FAIL no placed database $odb"
        exit 1
      fi
      netlist[$level]=$estimates/$level.v
      for corner in $corners; do
        spef[$level,$corner]=$estimates/$level.spef
      done
      cat > "$estimates/$level.tcl" <<EOF
foreach lib [glob $FLAT_LIB_DIR/asap7sc7p5t_*{_RVT,_LVT,_SLVT}_SS_nldm_2*.lib*] {
  read_liberty \$lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_128x64} {
  read_liberty $FLAT_LIB_DIR/\$macro.lib
}
read_db $odb
source $FLOW_HOME/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $estimates/$level.spef
write_verilog $estimates/$level.v
EOF
      openroad -no_init -no_splash -threads 1 -exit "$estimates/$level.tcl" > "$estimates/$level.log" 2>&1 &
      pids+=($!)
    done
    for pid in "${pids[@]}"; do
      if ! wait "$pid"; then
        echo "FLAT FAIL parasitic estimate failed, see $estimates/*.log"
        exit 1
      fi
    done
    ;;
esac
export FLAT_NETLISTS="${netlist[ire_top]} ${netlist[ire_slice]} ${netlist[ire_project]}"

# ONE SESSION PER CORNER
cd "$root"
declare -A session
for corner in $corners; do
  dir=$out/$corner/$mode
  mkdir -p "$dir"
  rm -f "$dir"/*.txt "$dir"/*.csv "$dir"/sta.log
  FLAT_CORNER=$corner FLAT_OUT=$dir \
    FLAT_TOP_SPEF=${spef[ire_top,$corner]} FLAT_SLICE_SPEF=${spef[ire_slice,$corner]} \
    FLAT_PROJECT_SPEF=${spef[ire_project,$corner]} \
    timeout "${FLAT_TIMEOUT_S:-3600}" sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
    > "$dir/sta.log" 2>&1 &
  session[$corner]=$!
done

# VERDICT
# A corner passes only with its own FLAT PASS, a clean exit within the time
# limit and no message from the timer beyond those the script suppresses.
failed=()
for corner in $corners; do
  dir=$out/$corner/$mode
  wait "${session[$corner]}"
  status=$?
  {
    echo "Flat timing of ire_top, corner $corner, mode $mode, source $source"
    [ "$source" = placed ] && echo "Parasitics are estimated from placement, not extracted."
    [ "$source" = final ] && echo "Both corners use the flow's one extraction."
    for level in $levels; do
      echo "$level netlist ${netlist[$level]}"
      echo "$level parasitics ${spef[$level,$corner]}"
    done
    echo "limits: insertion $FLAT_INSERTION_LIMIT_PS ps, skew $FLAT_SKEW_LIMIT_PS ps," \
      "partition pin $FLAT_ENTRY_LIMIT_PS ps, inside a partition $FLAT_PARTITION_LIMIT_PS ps," \
      "unannotated drivers $FLAT_UNANNOTATED_LIMIT"
    echo
    grep '^FLAT ' "$dir/sta.log"
  } > "$dir/report.txt"

  problems=()
  messages=$(grep -cE '^(Error|Warning)' "$dir/sta.log")
  if [ "$messages" -gt 0 ]; then
    problems+=("$messages timer messages, the first: $(grep -m 1 -E '^(Error|Warning)' "$dir/sta.log")")
  fi
  verdict=$(grep -E '^FLAT (PASS|FAIL)( |$)' "$dir/sta.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    problems+=("no verdict (exit $status), see $dir/sta.log")
  elif [ "$verdict" != "FLAT PASS" ]; then
    problems+=("${verdict#FLAT FAIL }")
  elif [ $status != 0 ]; then
    problems+=("exit $status after FLAT PASS")
  fi

  grep '^FLAT ' "$dir/sta.log" | grep -Ev '^FLAT (PASS|FAIL)( |$)|^FLAT FAIL_ITEM' | sed "s/^FLAT /FLAT $corner /"
  if [ ${#problems[@]} -gt 0 ]; then
    for problem in "${problems[@]}"; do
      echo "FLAT $corner FAIL $problem"
      echo "FAIL $problem" >> "$dir/report.txt"
      failed+=("$corner: $problem")
    done
  else
    echo "PASS" >> "$dir/report.txt"
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  printf -v items '%s | ' "${failed[@]}"
  echo "FLAT FAIL mode $mode: ${items% | }"
  exit 1
fi
echo "FLAT PASS (mode $mode, corners $corners)"
