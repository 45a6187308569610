# MEND OF THE ECO: FILL
# Reads the mend's routed database (6_1_mend_route.odb, from the held-wire router flow/eco_route.py, whose diode
# rounds leave no antenna net or stop), puts the fill cells back and writes 6_1_fill.odb. No router runs here:
# the detailed router, given wires read back from a database, does not take them back cleanly. In run 37's mend
# it found 1,498 markers at its first iteration on a database that it had itself left at 0, and sign-off then
# read 368 open nets, nearly all clock nets; on run 36's ECO result, which sign-off had found clean, it found
# 1,449 markers (1,417 of them Metal2 spacing) at its first iteration with no net changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_mend_route.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]

check_antennas -report_file $::env(REPORTS_DIR)/6_0_mend_antennas.log
if { ![design_is_routed -verbose] } {
  utl::error FLW 965 "The ECO's mend left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
source [file join [file dirname [info script]] check_supplies.tcl]
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
