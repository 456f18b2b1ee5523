#!/bin/bash
# Usage: scripts/lane_count.sh [LANES...]
# Maps ire_slice to ASAP7 RVT cells at the slow corner for each EXPAND_LANES
# value and prints cells, flops and area, to size the slice before placement.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/lanes
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
mkdir -p "$work"
export TMPDIR=/tmp

# LIBRARIES
for group in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  [ -f "$work/$group.lib" ] || zcat "$lib/asap7sc7p5t_$group.lib.gz" > "$work/$group.lib"
done
seq_lib=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
liberty="-liberty $work/AO_RVT_SS_nldm_211120.lib -liberty $work/INVBUF_RVT_SS_nldm_220122.lib"
liberty="$liberty -liberty $work/OA_RVT_SS_nldm_211120.lib -liberty $work/SIMPLE_RVT_SS_nldm_211120.lib -liberty $seq_lib"

# SOURCES
files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/designs/ire_slice.json'))['files']))")
blackboxes=$work/blackboxes.v
cat > "$blackboxes" <<'VERILOG'
(* blackbox *) module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_32x46(output [45:0] rd_out, input [4:0] addr_in, input we_in, input [45:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeregfile_128x64(input wclk, input rclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
VERILOG

counts=("$@")
[ ${#counts[@]} -gt 0 ] || counts=(6 7 8 9 10)
for lanes in "${counts[@]}"; do
  (
    yosys -q -l "$work/lanes_$lanes.log" -p "
      read_verilog $blackboxes
      read_slang -G EXPAND_LANES=$lanes --top ire_slice $files
      hierarchy -top ire_slice
      synth -top ire_slice -flatten
      chformal -remove
      dfflibmap -liberty $seq_lib
      abc -D 892.8 $liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
      opt_clean
      tee -q -o $work/stat_$lanes.txt stat $liberty
    " > /dev/null
    cells=$(awk '/cells$/ {print $1; exit}' "$work/stat_$lanes.txt")
    flops=$(awk '$3 ~ /^DFF/ {s += $1} END {print s + 0}' "$work/stat_$lanes.txt")
    area=$(awk '/Chip area/ {print $NF}' "$work/stat_$lanes.txt")
    echo "EXPAND_LANES $lanes: $cells cells, $flops flops, $area um2 without macros"
  ) &
done
wait
