#!/bin/sh
set -u

cd "$(dirname "$0")/.."
stuck_gate=
if [ "${1:-}" = "--stuck-enable" ]; then
  stuck_gate=${2:?--stuck-enable needs a gate name}
  shift 2
fi
out_dir=${1:-build/gate_activity}
obj_dir=build/gate_activity/obj
ceilings=tests/cases/gate_ceilings.txt
libs=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$libs/sg13g2_sram/verilog
chip=gate_activity_tb.bench.dut

fail() {
  echo "FAIL: gate_activity $1"
  exit 1
}

[ -f "$ceilings" ] || fail "no ceiling table at $ceilings"
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the design file list from design.json"
mkdir -p "$out_dir" "$obj_dir"

# BUILD
# The flags are the bench's in sign-off, with the kit's own cell models in place of sign-off's. Every output
# folder shares one build, which Verilator leaves as it is while its sources are unchanged.
verilator --binary --timing --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module gate_activity_tb --Mdir "$obj_dir" -o gate_activity \
  tests/gate_activity_tb.sv tb/kenora_tb.sv $design_files \
  "$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$libs/sg13g2_io/verilog/sg13g2_io.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out_dir/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$obj_dir/gate_activity" ]; then
  tail -20 "$out_dir/compile.log"
  fail "compile ($out_dir/compile.log)"
fi

# WORKLOAD RUN
# The bench reads its vectors from tests/cases, so it runs from the top of the checkout.
set -- +verilator+seed+1 +test=workload
[ -n "$stuck_gate" ] && set -- "$@" "+stuck_gate=$chip.$stuck_gate.monitor"
"$obj_dir/gate_activity" "$@" > "$out_dir/run.log" 2>&1
status=$?

# TABLE AND CEILINGS
awk -v chip="$chip." -v stuck="$stuck_gate" -v status="$status" '
function problem(message) {
  print "FAIL: gate_activity " message
  failed++
}

# A pattern is literal apart from * for any run of characters.
function pattern_regex(pattern,   regex, i, c) {
  regex = "^"
  for (i = 1; i <= length(pattern); i++) {
    c = substr(pattern, i, 1)
    if (c == "*")
      regex = regex ".*"
    else if (index("\\^$.[]|()+?{}", c))
      regex = regex "\\" c
    else
      regex = regex c
  }
  return regex "$"
}

function gate_name(path) {
  if (index(path, chip) == 1)
    path = substr(path, length(chip) + 1)
  sub(/\.monitor$/, "", path)
  return path
}

function ceil(x) {
  return (x == int(x) || x < 0) ? int(x) : int(x) + 1
}

# Edges first + k * period, k = 0 to count - 1, that fall in [low, high).
function edges_within(first, last, count, low, high,   period, k_low, k_high) {
  if (count == 1)
    return (first >= low && first < high) ? 1 : 0
  period = (last - first) / (count - 1)
  k_low = ceil((low - first) / period)
  k_high = ceil((high - first) / period) - 1
  if (k_low < 0)
    k_low = 0
  if (k_high > count - 1)
    k_high = count - 1
  return (k_high >= k_low) ? k_high - k_low + 1 : 0
}

function share(passed, edges) {
  return (edges > 0) ? passed / edges : 0
}

FILENAME == ceiling_file && FNR == 1 {
  next
}

FILENAME == ceiling_file && NF > 0 {
  rows++
  row_pattern[rows] = $1
  row_ceiling[rows] = $2 + 0
  if (NF < 3 || $2 !~ /^[01](\.[0-9]+)?$/ || $2 > 1)
    problem("ceiling table line " FNR " needs a gate pattern, a share from 0 to 1 and a reason")
  next
}

$1 == "FIGURE" && $2 ~ /^(peak|burst)_(start|end)_ns$/ {
  figure[$2] = $3
}

$1 == "BENCH" && $2 == "PASS" {
  bench_pass = 1
}

$1 == "GATE_TOTAL" {
  name = gate_name($2)
  gates++
  gate[gates] = name
  total_edges[name] = $3
  total_passed[name] = $4
}

$1 == "GATE_RUN" {
  runs++
  run_gate[runs] = gate_name($2)
  run_first[runs] = $3
  run_last[runs] = $4
  run_count[runs] = $5
  run_passed[runs] = $6
}

END {
  if (status != 0)
    problem("simulation exit status " status)
  if (!bench_pass)
    problem("the workload run did not pass the bench")
  split("burst_start_ns burst_end_ns peak_start_ns peak_end_ns", keys, " ")
  for (k = 1; k <= 4; k++)
    if (!(keys[k] in figure))
      problem("no FIGURE " keys[k] " in the workload run")
  if (figure["burst_end_ns"] <= figure["burst_start_ns"])
    problem("no burst window between its start and end")
  if (gates == 0)
    problem("no clock gate reported edges")
  if (rows == 0)
    problem("no ceiling in " ceiling_file)

  # The bench prints whole nanoseconds, so both ends of a window move back 1 ns: the core clock edge at its
  # start is kept and the one at its end dropped.
  burst_low = (figure["burst_start_ns"] - 1) * 1000
  burst_high = (figure["burst_end_ns"] - 1) * 1000
  peak_low = (figure["peak_start_ns"] - 1) * 1000
  peak_high = (figure["peak_end_ns"] - 1) * 1000
  for (r = 1; r <= runs; r++) {
    name = run_gate[r]
    edges = run_count[r]
    all_edges[name] += edges
    all_passed[name] += run_passed[r] * edges
    edges = edges_within(run_first[r], run_last[r], run_count[r], burst_low, burst_high)
    burst_edges[name] += edges
    burst_passed[name] += run_passed[r] * edges
    edges = edges_within(run_first[r], run_last[r], run_count[r], peak_low, peak_high)
    peak_edges[name] += edges
    peak_passed[name] += run_passed[r] * edges
  }

  printf "burst window %d to %d ns, peak window %d to %d ns\n", figure["burst_start_ns"], figure["burst_end_ns"],
    figure["peak_start_ns"], figure["peak_end_ns"]
  printf "%-48s %25s %25s\n", "", "burst window", "peak window"
  printf "%-48s %8s %8s %7s %8s %8s %7s %8s\n", "gate", "edges", "passed", "share", "edges", "passed", "share",
    "ceiling"
  for (g = 1; g <= gates; g++) {
    name = gate[g]
    matched = 0
    for (r = 1; r <= rows; r++) {
      if (name ~ pattern_regex(row_pattern[r])) {
        matched++
        row = r
        row_used[r] = 1
      }
    }
    printf "%-48s %8d %8d %7.4f %8d %8d %7.4f %8s\n", name, burst_edges[name], burst_passed[name],
      share(burst_passed[name], burst_edges[name]), peak_edges[name], peak_passed[name],
      share(peak_passed[name], peak_edges[name]), matched == 1 ? row_ceiling[row] : "-"

    # Every gated edge must fall on a clk edge, and every clk edge must be in a run.
    if (all_edges[name] != total_edges[name] || all_passed[name] != total_passed[name])
      problem(name " has " total_passed[name] " gated edges on " total_edges[name] " clk edges, but runs of " \
        all_passed[name] " on " all_edges[name])
    if (matched == 0)
      problem(name " has no row in " ceiling_file)
    else if (matched > 1)
      problem(name " matches " matched " rows in " ceiling_file)
    else if (share(burst_passed[name], burst_edges[name]) > row_ceiling[row])
      problem(sprintf("%s passes %.4f of its clock edges in the burst, over its ceiling of %s", name,
        share(burst_passed[name], burst_edges[name]), row_ceiling[row]))
    if (name == stuck)
      stuck_found = 1
  }
  for (r = 1; r <= rows; r++)
    if (!row_used[r])
      problem("ceiling row " row_pattern[r] " matches no gate")
  if (stuck != "" && !stuck_found)
    problem("no gate " stuck " to hold open")

  if (failed)
    exit 1
  printf "PASS: gate_activity %d gates\n", gates
}
' ceiling_file="$ceilings" "$ceilings" "$out_dir/run.log"
