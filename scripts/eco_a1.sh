#!/bin/bash
# Usage: scripts/eco_a1.sh LEVEL
#
# Revision A1 of one level as a metal-only ECO on A0's routed database:
#  1. the A1 patches applied to a copy of the sources (scripts/eco_apply.sh)
#     and the A1 cases written into it, in build/a1/tree;
#  2. the patched RTL synthesized, the netlist that the A1 equivalence check
#     compares against (build/a1/synth/LEVEL/1_2_yosys.v);
#  3. flow/scripts/eco_a1.tcl on A0's 6_final.odb: the A1 gates on the spare
#     cells that the A1 spare map chooses, the changed nets routed again;
#  4. ORFS's final report and GDS of that database, as the flow variant a1
#     beside A0's results (build/flow/LEVEL/results/asap7/LEVEL/a1).
# The top is made on the partitions' A1: their views are written from their
# A1 databases into build/flow/abstracts_a1, and its GDS merge takes their
# A1 GDS.
# The stage is redone when the content of A0's database, the patches or these
# scripts changes. ECO_THREADS sets the thread count, else the level's
# FLOW_THREADS.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:-}
case $level in
  ire_slice | ire_project | ire_top) ;;
  *) echo "usage: scripts/eco_a1.sh ire_slice|ire_project|ire_top" >&2; exit 2 ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
threads=$(sed -nE "s/^export FLOW_THREADS *= *([0-9]+)/\1/p" "flow/$level/config.mk")
threads=${ECO_THREADS:-${threads:-8}}
config=$root/flow/$level/config.mk
work=$root/build/flow/$level
a0=$work/results/asap7/$level/base
a1=$work/results/asap7/$level/a1
logs=$work/logs/asap7/$level/a1
for file in 6_final.odb 6_1_fill.sdc 6_final.gds; do
  if [ ! -f "$a0/$file" ]; then
    echo "eco_a1: A0 has no $a0/$file; build it with scripts/flow.sh $level final" >&2
    exit 1
  fi
done

# PARTITIONS OF THE TOP
partition_files=()
top_settings=()
if [ $level = ire_top ]; then
  for partition in ire_slice ire_project; do
    for file in 6_final.odb 6_final.gds; do
      path=build/flow/$partition/results/asap7/$partition/a1/$file
      if [ ! -f "$path" ]; then
        echo "eco_a1: the top's A1 needs the A1 of $partition, and $path is missing; run scripts/eco_a1.sh $partition" >&2
        exit 1
      fi
      partition_files+=("$path")
    done
  done
  if [ ! -f "$a0/6_1_fill.odb" ]; then
    echo "eco_a1: A0 has no $a0/6_1_fill.odb, the database of its route before the final swaps" >&2
    exit 1
  fi
  top_settings=(ABSTRACT_DIR="$root/build/flow/abstracts_a1" STUB_DIR="$root/build/a1/stubs"
    ADDITIONAL_GDS="$root/build/flow/ire_slice/results/asap7/ire_slice/a1/6_final.gds $root/build/flow/ire_project/results/asap7/ire_project/a1/6_final.gds")
fi

orfs() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" \
    NUM_CORES=$threads "${top_settings[@]}" "$@"
}

# STAGE HASH
digest=$(cat "$a0/6_final.odb" "${partition_files[@]}" eco/a1/*.patch scripts/eco_apply.sh scripts/eco_a1.sh \
  flow/scripts/eco_a1.tcl flow/scripts/eco_route.py flow/scripts/eco_held_check.tcl flow/scripts/a1_map.tcl "$config" flow/common.mk \
  $( [ $level = ire_top ] && echo constraints/ire_top_a1.sdc flow/ire_top/abstract.mk flow/scripts/abstract.tcl \
       flow/scripts/eco_a1_top_final.tcl flow/scripts/top_layer_rc.tcl flow/scripts/final_pre.tcl ) \
  | sha256sum | cut -d' ' -f1)
if [ -f "$a1/6_final.gds" ] && [ "$(cat "$a1/6_final.gds.hash" 2>/dev/null)" = "$digest" ]; then
  echo "eco_a1: $level A1 is up to date"
  exit 0
fi
rm -rf "$a1" "$logs"
mkdir -p "$a1" "$logs"

# PATCHED SOURCES
# One tree serves the ECO of every level and the A1 sign-off runs. It is
# written again only when the patches, the A0 sources or the model change,
# under a lock, since the levels' ECOs run side by side.
tree=build/a1/tree
mkdir -p build/a1
(
  flock 9
  tree_digest=$(cat eco/a1/*.patch scripts/eco_apply.sh design.json $(git ls-files rtl tb model) | sha256sum | cut -d' ' -f1)
  if [ "$(cat "$tree.digest" 2>/dev/null)" != "$tree_digest" ]; then
    rm -f "$tree.digest"
    ECO_OUT=$tree scripts/eco_apply.sh
    cp -r model "$tree/"
    rm -rf "$tree/model/__pycache__"
    python3 model/gen_cases.py --revision A1 --out "$tree/tests/cases" > build/a1/tree_cases.log 2>&1 || {
      echo "eco_a1: the A1 cases were not written, see build/a1/tree_cases.log" >&2
      exit 1
    }
    echo "$tree_digest" > "$tree.digest"
  fi
) 9> build/a1/tree.lock
python3 scripts/a1_designs.py --check

# PARTITION VIEWS
# The top is timed on the partitions' A1 views, one corner to a session.
if [ $level = ire_top ]; then
  start=$(date +%s)
  mkdir -p build/flow/abstracts_a1
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f flow/ire_top/abstract.mk abstracts \
    ABSTRACT_DIR="$root/build/flow/abstracts_a1" ABSTRACT_VARIANT=a1 NUM_CORES=$threads \
    > build/flow/abstracts_a1/abstracts.log 2>&1 || {
    tail -n 20 build/flow/abstracts_a1/abstracts.log >&2
    echo "eco_a1: the partitions' A1 views failed, see build/flow/abstracts_a1/abstracts.log" >&2
    exit 1
  }
  echo "eco_a1: partitions' A1 views written in $(( $(date +%s) - start )) s"
fi

# SYNTHESIS OF THE PATCHED RTL
synth=$root/build/a1/synth/$level
rm -rf "$synth"
mkdir -p "$synth"
start=$(date +%s)
orfs WORK_HOME="$synth" RTL_SEARCH="$root/$tree/rtl" do-yosys-canonicalize do-yosys \
  > "$synth/synth.log" 2>&1 || {
  tail -n 20 "$synth/synth.log" >&2
  echo "eco_a1: synthesis of the A1 RTL failed, see $synth/synth.log" >&2
  exit 1
}
cp "$synth/results/asap7/$level/base/1_2_yosys.v" "$synth/1_2_yosys.v"
echo "eco_a1: $level A1 synthesized in $(( $(date +%s) - start )) s"

# ECO ON THE ROUTED DATABASE
start=$(date +%s)
# The top's final step swaps cells after its route, so the ECO also reads
# the database that the route left.
route_odb=""
[ $level = ire_top ] && route_odb=$a0/6_1_fill.odb
orfs WORK_HOME="$work" FLOW_VARIANT=a1 run RUN_SCRIPT="$root/flow/scripts/eco_a1.tcl" RUN_LOG_NAME_STEM=eco_a1 \
  ECO_ODB="$a0/6_final.odb" ECO_ROUTE_ODB="$route_odb" ECO_OUT="$a1/6_1_fill.odb" ECO_REPORT="$a1/eco_a1.txt" \
  > "$a1/eco_a1.log" 2>&1 || {
  grep -h "ECO FAIL" "$a1/eco_a1.log" >&2 || tail -n 20 "$a1/eco_a1.log" >&2
  echo "eco_a1: the ECO failed, see $a1/eco_a1.log" >&2
  exit 1
}
if ! grep -qE '^ROUTING: (clean|A0 faults only)' "$a1/eco_a1.txt"; then
  echo "eco_a1: the ECO's routing did not come out clean, see $a1/eco_a1.txt" >&2
  exit 1
fi
echo "eco_a1: $level ECO routed in $(( $(date +%s) - start )) s"

# FINAL REPORT AND GDS
# The top adds its A1 crossing to A0's constraints and leaves out the setup
# ECO of its final hook, which swaps cells.
cp "$a0/6_1_fill.sdc" "$a1/6_1_fill.sdc"
final_settings=()
if [ $level = ire_top ]; then
  cat constraints/ire_top_a1.sdc >> "$a1/6_1_fill.sdc"
  final_settings=(PRE_FINAL_REPORT_TCL="$root/flow/scripts/eco_a1_top_final.tcl")
fi
start=$(date +%s)
orfs WORK_HOME="$work" FLOW_VARIANT=a1 "${final_settings[@]}" do-6_report do-gds > "$a1/final.log" 2>&1 || {
  tail -n 20 "$a1/final.log" >&2
  echo "eco_a1: final report or GDS failed, see $a1/final.log" >&2
  exit 1
}
for file in 6_final.odb 6_final.v 6_final.gds; do
  test -s "$a1/$file" || { echo "eco_a1: no $a1/$file" >&2; exit 1; }
done
echo "$digest" > "$a1/6_final.gds.hash"
echo "eco_a1: $level A1 written to $a1 in $(( $(date +%s) - start )) s"
