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
# The stage is redone when the content of A0's database, the patches or these
# scripts changes. ECO_THREADS sets the thread count, else the level's
# FLOW_THREADS.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:-}
case $level in
  ire_slice | ire_project) ;;
  *) echo "usage: scripts/eco_a1.sh ire_slice|ire_project" >&2; exit 2 ;;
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

orfs() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" \
    NUM_CORES=$threads "$@"
}

# STAGE HASH
digest=$(cat "$a0/6_final.odb" eco/a1/*.patch scripts/eco_apply.sh scripts/eco_a1.sh \
  flow/scripts/eco_a1.tcl flow/scripts/a1_map.tcl "$config" flow/common.mk | sha256sum | cut -d' ' -f1)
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
orfs WORK_HOME="$work" FLOW_VARIANT=a1 run RUN_SCRIPT="$root/flow/scripts/eco_a1.tcl" RUN_LOG_NAME_STEM=eco_a1 \
  ECO_ODB="$a0/6_final.odb" ECO_OUT="$a1/6_1_fill.odb" ECO_REPORT="$a1/eco_a1.txt" \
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
cp "$a0/6_1_fill.sdc" "$a1/6_1_fill.sdc"
start=$(date +%s)
orfs WORK_HOME="$work" FLOW_VARIANT=a1 do-6_report do-gds > "$a1/final.log" 2>&1 || {
  tail -n 20 "$a1/final.log" >&2
  echo "eco_a1: final report or GDS failed, see $a1/final.log" >&2
  exit 1
}
for file in 6_final.odb 6_final.v 6_final.gds; do
  test -s "$a1/$file" || { echo "eco_a1: no $a1/$file" >&2; exit 1; }
done
echo "$digest" > "$a1/6_final.gds.hash"
echo "eco_a1: $level A1 written to $a1 in $(( $(date +%s) - start )) s"
