#!/bin/bash
# Usage: flow/register_activity.sh output_directory [test]
set -euo pipefail
cd "$(dirname "$0")/.."
out_dir=${1:?output directory}
test_name=${2:-workload}
libs=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$libs/sg13g2_sram
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mkdir -p "$out_dir"

# FLIP-FLOPS
# Memories are mapped to flip-flops and enables found, as synthesis does before it maps to cells.
cat > "$out_dir/registers.ys" <<END
read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
$(for m in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    echo "read_liberty -lib $sram/lib/${m}_typ_1p20V_25C.lib"; done)
read_slang $files
hierarchy -top kenora_chip
proc
memory
flatten
opt_clean
opt_dff
opt_clean
write_json $out_dir/registers.json
END
yosys -q -l "$out_dir/registers.log" -s "$out_dir/registers.ys" > /dev/null

# WAVEFORM
# The bench's own file is left out of the trace, since tracing it stops Verilator with an internal error.
verilator --binary --timing --trace --trace-max-width 8192 --trace-max-array 8192 --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL --top-module activity_top \
  --Mdir "$out_dir/obj" -o activity -Itb -Itests/cases -I. flow/activity_trace.vlt flow/activity_top.sv \
  $files tb/kenora_tb.sv \
  "$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$libs/sg13g2_io/verilog/sg13g2_io.v" \
  "$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out_dir/compile.log" 2>&1 ||
  { tail -20 "$out_dir/compile.log"; echo "FAIL: register_activity compile"; exit 1; }

"$out_dir/obj/activity" +test="$test_name" +period_ns=7.5188 > "$out_dir/window.log" 2>&1
grep -q "BENCH PASS" "$out_dir/window.log" || { echo "FAIL: register_activity bench run"; exit 1; }
from_ns=$(awk '/^FIGURE burst_start_ns/ { print $3 }' "$out_dir/window.log")
to_ns=$(awk '/^FIGURE burst_end_ns/ { print $3 }' "$out_dir/window.log")
[ -n "$from_ns" ] && [ -n "$to_ns" ] || { echo "FAIL: register_activity no burst window in the run"; exit 1; }

"$out_dir/obj/activity" +test="$test_name" +period_ns=7.5188 +dump_file="$out_dir/window.vcd" \
  +from_ns="$from_ns" +to_ns="$to_ns" > "$out_dir/dump.log" 2>&1
grep -q "^ACTIVITY dumped" "$out_dir/dump.log" || { echo "FAIL: register_activity run with the dump"; exit 1; }

# SHARES
python3 flow/register_activity.py "$out_dir/registers.json" "$out_dir/window.vcd" --to-ns "$to_ns" \
  > "$out_dir/register_activity.tsv"
echo "register_activity: $(grep -vc '^#' "$out_dir/register_activity.tsv") banks in $out_dir/register_activity.tsv"
