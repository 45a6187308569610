# MEND OF THE ECO: HOLD AT THE FAST CORNER ALONE
# The ECO (flow/eco.tcl) repairs hold with both corners loaded, where a divided clock mixes the corners'
# latency, and leaves the forwarded clocks out. In run 36 that view read the line side's BIST commands into the
# slot buffers' A_BIST pins as met, and sign-off, which times the fast corner alone, read -0.049 ns at
# u_slot_up A_BIST_REN (14 endpoints) and -0.012 ns on b_tx against b_clk_out. This session loads the fast corner
# alone (CORNERS=fast), on the extracted parasitics, where those figures read as sign-off's, and repairs hold
# there, the outputs against tdm_bclk_out and b_clk_out included.
# With KENORA_MEND_CHECK set it only reports, on the mended database and its own extraction.
source $::env(SCRIPTS_DIR)/load.tcl
set check [expr { [info exists ::env(KENORA_MEND_CHECK)] && $::env(KENORA_MEND_CHECK) }]
if { $::env(CORNERS) != "fast" } {
  utl::error FLW 963 "eco_mend_hold: CORNERS is '$::env(CORNERS)', expected the fast corner alone"
}
if { $check } {
  load_design 6_1_fill.odb 6_1_fill.sdc
  set phase mended
} else {
  load_design 6_1_mend_design.odb 6_1_fill.sdc
  set phase mend
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_procs.tcl]
eco_parasitics $phase
set block [ord::get_db_block]

# FORWARDED CLOCKS
# The flow's constraints leave out hold against the forwarded clocks (constraints/kenora_flow.sdc), since with
# both corners loaded their latency mixes the corners. With the fast corner alone it reads as sign-off reads it,
# so the exception is taken back towards tdm_bclk_out and b_clk_out, whose outputs sign-off times for hold.
unset_path_exceptions -hold -to [get_clocks {tdm_bclk_out pdm_clk_out* b_clk_out}]
set_false_path -hold -to [get_clocks {pdm_clk_out*}]

# Hold is repaired to KENORA_MEND_HOLD_MARGIN (flow/eco_mend.mk): the mend routes only the nets that it edits,
# and every other net keeps the wire that this view extracted (flow/eco_route.py), unless the router releases it.
set margin $::env(KENORA_MEND_HOLD_MARGIN)
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
puts "eco_mend_hold ($phase): [llength $ends] endpoints under $margin ns of hold slack"
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 20 -format end -digits 3
report_checks -path_delay min -to [get_ports {b_tx b_tx_en tdm_dout[*] tdm_fsync}] -format end -digits 3

if { $check } {
  exit
}

remove_fillers
lassign [eco_snapshot $block] cells_before nets_before
repair_timing -hold -hold_margin $margin -match_cell_footprint -verbose

# New cells go back where the repair put them when legalization carries them more than 20 um.
eco_legalize $block $cells_before 1 $::env(KENORA_MEND_FREE_WINDOW)

eco_list_nets [eco_edited_nets $block $cells_before $nets_before eco_mend_hold]

# The nets that either session edited lose their wires; the held-wire router (flow/eco_route.py) routes every
# net without a wire and keeps every other wire as it is.
set file [open $::env(RESULTS_DIR)/6_1_mend_nets.txt]
set names [lsort -unique [split [string trim [read $file]] \n]]
close $file
set wires 0
foreach name $names {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco_mend_hold: [llength $names] edited nets, $wires wires taken out"
orfs_write_db $::env(RESULTS_DIR)/6_1_mend_hold.odb
