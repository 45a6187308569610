#!/bin/sh
# Usage: tests/bist_fault.sh [rtl directory] [output directory]
set -u

cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
out_dir=${2:-build/bist_fault}
libs=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$libs/sg13g2_sram/verilog

rm -rf "$out_dir"
mkdir -p "$out_dir/runs"

# BUILD
# The kit's pad models declare the pad pin inout, which the RTL's input wrappers drive, so ASSIGNIN is waived.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
  --top-module bist_fault_tb --Mdir "$out_dir/obj" -o bist_fault \
  tests/bist_fault_tb.sv \
  "$rtl_dir"/*.sv \
  "$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$libs/sg13g2_io/verilog/sg13g2_io.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out_dir/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out_dir/obj/bist_fault" ]; then
  tail -20 "$out_dir/compile.log"
  echo "BIST_FAULT FAIL: compile"
  exit 1
fi

# RUNS
# Good macros, once straight through and once for each March element with reads on each controller, with
# bist_en dropped as the element's first read is issued and raised again. Then one run for every read data
# bit of every macro port, stuck at 0 and at 1. The good run, the aborts and the downstream slot buffer's
# stuck bits are repeated with downstream extract and insert slots in use on the line side during BIST.
runs=0
failed=0

# Functions in sh share the caller's variables, so this one uses names of its own.
run() {
  log=$out_dir/runs/$1.log
  shift
  runs=$((runs + 1))
  "$out_dir/obj/bist_fault" "$@" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^BIST_FAULT PASS' "$log"; then
    failed=$((failed + 1))
    grep '^BIST_FAULT' "$log" || echo "BIST_FAULT FAIL $*: no result, exit status $status"
    return 1
  fi
  return 0
}

run none
run none_traffic +traffic

for traffic in "" "+traffic"; do
  for side in core line; do
    passed=0
    element=1
    while [ $element -le 5 ]; do
      run "abort_${side}_${element}${traffic:+_traffic}" "+abort=$side" "+element=$element" $traffic &&
        passed=$((passed + 1))
      element=$((element + 1))
    done
    echo "$side controller${traffic:+ with traffic}: $passed of 5 aborted and restarted runs pass"
  done
done

for port in slot_dn_a:32 slot_dn_b:32 slot_up_a:32 slot_up_b:32 \
    column0_hist0:48 column0_hist1:48 column0_coef:32 \
    column1_hist0:48 column1_hist1:48 column1_coef:32; do
  name=${port%:*}
  width=${port#*:}
  caught=0
  k=0
  while [ $k -lt "$width" ]; do
    for value in 0 1; do
      run "${name}_${k}_${value}" "+port=$name" "+bit=$k" "+value=$value" && caught=$((caught + 1))
    done
    k=$((k + 1))
  done
  echo "$name: $caught of $((2 * width)) stuck read data bits caught"
done

for name in slot_dn_a slot_dn_b; do
  caught=0
  k=0
  while [ $k -lt 32 ]; do
    for value in 0 1; do
      run "${name}_${k}_${value}_traffic" "+port=$name" "+bit=$k" "+value=$value" +traffic &&
        caught=$((caught + 1))
    done
    k=$((k + 1))
  done
  echo "$name with traffic: $caught of 64 stuck read data bits caught"
done

# The good run, five aborts on each controller, and every port with a stuck bit, both values, then the good
# run, the aborts and both downstream slot buffer ports with traffic:
# 1 + 2 x 5 + 2 x (6 x 32 + 4 x 48) + 1 + 2 x 5 + 2 x 2 x 32.
if [ $runs -ne 918 ]; then
  echo "BIST_FAULT FAIL: $runs runs, 918 expected"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "BIST_FAULT FAIL: $failed of $runs runs"
  exit 1
fi
echo "BIST_FAULT PASS: $runs runs"
exit 0
