# HOLD AT THE FAST CORNER
# This session has only the fast corner loaded (CORNERS=fast, flow/repair.mk), as sign-off times hold. With the
# slow corner loaded too, a divided clock gets the slow corner's latency up to its divider at the fast corner
# as well: run 14's tree stage stalled on u_tdm/period_ending at -3.14 ns of hold, which the fast corner alone
# read as -0.68 ns.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KENORA_REPAIR_FROM) $::env(KENORA_REPAIR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -$::env(KENORA_REPAIR_PARASITICS)
report_worst_slack -min -digits 3

# FORWARDED CLOCKS
# The flow's constraints leave out hold against the forwarded clocks (constraints/kenora_flow.sdc), because with
# both corners loaded their latency mixes the corners, so no later stage repairs it. With the fast corner alone
# it reads as sign-off reads it, and run 34's sign-off read tdm_dout[0] at -0.107 ns against tdm_bclk_out, on 4
# of 10 outputs, where release 1.1 had met it. The exception is taken back in this session. These outputs are
# not repaired again after routing, so for this repair alone their minimum output delay asks for
# KENORA_OUTPUT_HOLD_MARGIN ns of external hold beyond the flow's margin.
set forwarded_outputs [get_ports {tdm_dout[*] tdm_fsync}]
unset_path_exceptions -hold -to [get_clocks {tdm_bclk_out pdm_clk_out* b_clk_out}]
set_false_path -hold -to [get_clocks {pdm_clk_out* b_clk_out}]
set_output_delay -clock tdm_bclk_out -min [expr { -$::env(KENORA_OUTPUT_HOLD_MARGIN) }] $forwarded_outputs
report_checks -path_delay min -to $forwarded_outputs -digits 3
puts "repair_hold: [llength [get_ports {tdm_dout[*] tdm_fsync}]] outputs timed for hold against tdm_bclk_out"

# The setup check that guards each hold buffer sees only the fast corner here, so flow/repair_setup.tcl
# checks and repairs setup at the slow corner afterwards.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

# Legalize and connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -$::env(KENORA_REPAIR_PARASITICS)
report_worst_slack -min -digits 3
report_checks -path_delay min -to $forwarded_outputs -digits 3
orfs_write_db $::env(RESULTS_DIR)/$::env(KENORA_REPAIR_TO)
