# Hold as sign-off sees it, one corner at a time: the fast corner alone, on the parasitics that the ECO reads.
# With both corners loaded a divided clock gets the slow corner's latency up to its divider at the fast corner
# too, and the ECO then reads hold misses that no single-corner analysis has. This session lists the endpoints
# whose hold slack here is under KENORA_ECO_HOLD_REACH; the ECO repairs hold only at those (flow/eco.tcl).
# KENORA_ECO_PHASE names the extraction read: "before" (the ECO's input; the list goes to
# 6_0_eco_hold_ends.txt) or "after" (the ECO's result; the list goes to 6_0_eco_hold_after.txt and the worst
# endpoints to the report 6_0_eco_hold_after.rpt).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

if { $::env(CORNERS) != "fast" } {
  utl::error FLW 951 "eco_hold_view: CORNERS is '$::env(CORNERS)', expected the fast corner alone"
}
set phase $::env(KENORA_ECO_PHASE)
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco_${phase}_fast.spef

# FORWARDED CLOCKS
# The flow's constraints leave out hold against the forwarded clocks (constraints/kenora_flow.sdc), since with
# both corners loaded their latency mixes the corners. With the fast corner alone it reads as sign-off reads it,
# so hold is timed again towards tdm_bclk_out and b_clk_out, whose outputs sign-off times for hold (in run 36,
# b_tx missed by 0.012 ns there, and no stage had repaired it). The microphone clocks stay out, as in the tree
# stage's hold repair (flow/repair_hold.tcl).
unset_path_exceptions -hold -to [get_clocks {tdm_bclk_out pdm_clk_out* b_clk_out}]
set_false_path -hold -to [get_clocks {pdm_clk_out*}]

set reach $::env(KENORA_ECO_HOLD_REACH)
set ends [find_timing_paths -path_delay min -slack_max $reach -group_path_count 1000000 -endpoint_path_count 1]
if { $phase == "before" } {
  set list_file $::env(RESULTS_DIR)/6_0_eco_hold_ends.txt
} else {
  set list_file $::env(RESULTS_DIR)/6_0_eco_hold_after.txt
}
set file [open $list_file w]
foreach path_end $ends {
  puts $file "[get_full_name [$path_end pin]] [sta::format_time [$path_end slack] 3]"
}
close $file
report_worst_slack -min -digits 3
puts "eco_hold_view ($phase): [llength $ends] endpoints under $reach ns of hold slack at the fast corner alone"
if { $phase != "before" } {
  set file $::env(REPORTS_DIR)/6_0_eco_hold_$phase.rpt
  report_checks -path_delay min -group_path_count 30 -format end -digits 3 > $file
  report_checks -path_delay min -to [get_ports {b_tx b_tx_en tdm_dout[*] tdm_fsync}] -format end -digits 3 >> $file
  puts "eco_hold_view ($phase): worst endpoints in [file tail $file]"
}
