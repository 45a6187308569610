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
orfs_write_db $::env(RESULTS_DIR)/$::env(KENORA_REPAIR_TO)
