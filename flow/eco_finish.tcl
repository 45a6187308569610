source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_route.odb 6_1_fill.sdc
set block [ord::get_db_block]

# ANTENNAS AND FILL
# The new wires are checked for antenna ratio here; a repair would route again, so a violation stops the ECO.
if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_4_antennas.log] } {
  utl::error FLW 961 "eco_finish: the new wires break the antenna rule (eco_4_antennas.log)."
}
if { ![design_is_routed] } {
  utl::error FLW 962 "eco_finish: the ECO left unrouted nets."
}

set cells_before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts "eco_finish: [expr { [llength [$block getInsts]] - $cells_before }] fill cells placed"

# The new cells' supply pins join the rails' nets.
global_connect
source [file join [file dirname [info script]] check_supplies.tcl]
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
