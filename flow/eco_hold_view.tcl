# Hold as sign-off sees it, one corner at a time: the fast corner alone, on the parasitics that the ECO reads.
# With both corners loaded a divided clock gets the slow corner's latency up to its divider at the fast corner
# too, and the ECO then reads hold misses that no single-corner analysis has. This session lists the endpoints
# whose hold slack here is under KENORA_ECO_HOLD_REACH; the ECO repairs hold only at those (flow/eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set_false_path -hold -to [get_clocks b_clk_out]

if { $::env(CORNERS) != "fast" } {
  utl::error FLW 951 "eco_hold_view: CORNERS is '$::env(CORNERS)', expected the fast corner alone"
}
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco_before_fast.spef

set reach $::env(KENORA_ECO_HOLD_REACH)
set ends [find_timing_paths -path_delay min -slack_max $reach -group_path_count 1000000 -endpoint_path_count 1]
set file [open $::env(RESULTS_DIR)/6_0_eco_hold_ends.txt w]
foreach path_end $ends {
  puts $file "[get_full_name [$path_end pin]] [sta::format_time [$path_end slack] 3]"
}
close $file
report_worst_slack -min -digits 3
puts "eco_hold_view: [llength $ends] endpoints under $reach ns of hold slack at the fast corner alone"
