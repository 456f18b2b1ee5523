#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# ECO_OUT names another tree, ECO_PATCHES another set of patches
out=${ECO_OUT:-build/a1/src}
patches=(${ECO_PATCHES:-eco/a1/rtl.patch eco/a1/tb.patch eco/a1/bench.patch})

case $out in
  build/*) ;;
  *) echo "eco_apply.sh: the tree must lie under build/, not $out" >&2; exit 1 ;;
esac
for patch_file in "${patches[@]}"; do
  if [ ! -f "$patch_file" ]; then
    echo "eco_apply.sh: missing $patch_file" >&2
    exit 1
  fi
done

# A0 FILES
rm -rf "$out"
mkdir -p "$out/scripts" "$out/model" "$out/tests"
cp -r rtl tb "$out/"
cp design.json "$out/"
cp scripts/bench.sh "$out/scripts/"
cp -r model/macros "$out/model/"

# PATCHES
# Every hunk must apply as written: no fuzz, and a dry run first so that a
# failing patch leaves no half-patched file behind.
for patch_file in "${patches[@]}"; do
  if ! log=$(patch -d "$out" -p1 --dry-run --fuzz=0 --batch --forward < "$patch_file" 2>&1); then
    echo "$log" >&2
    echo "eco_apply.sh: $patch_file does not apply to the A0 files" >&2
    exit 1
  fi
  if echo "$log" | grep -q 'offset'; then
    echo "$log" >&2
    echo "eco_apply.sh: $patch_file applies only at an offset, the A0 files have moved" >&2
    exit 1
  fi
  patch -d "$out" -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --quiet < "$patch_file"
  echo "eco_apply.sh: applied $patch_file ($(grep -c '^@@' "$patch_file") hunks)"
done
