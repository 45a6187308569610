# SETUP AT THE SLOW CORNER
# This session has only the slow corner loaded (CORNERS=slow, flow/repair.mk). It follows the hold repair at
# the fast corner (flow/repair_hold.tcl), whose buffers this corner's setup check did not guard.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KENORA_REPAIR_FROM) $::env(KENORA_REPAIR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -$::env(KENORA_REPAIR_PARASITICS)
report_worst_slack -max -digits 3
report_tns -digits 3

# Buffers stay, since this session cannot see which of them hold needs at the fast corner.
repair_timing_helper -setup -skip_buffer_removal

# Legalize and connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -$::env(KENORA_REPAIR_PARASITICS)
report_worst_slack -max -digits 3
report_tns -digits 3
orfs_write_db $::env(RESULTS_DIR)/$::env(KENORA_REPAIR_TO)
