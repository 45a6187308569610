# MEND OF THE ECO: ANTENNA NETS LEFT BY THE DIODES, FILL
# Reads the mend's routed database (6_1_mend_route.odb). A net that the diode rounds leave over the antenna
# ratio gets a larger gate at its flagged pin (flow/eco_procs.tcl): in run 37's first mend the rounds left one
# net of the new routes after two rounds, as the ECO's five had left wire15908/A in run 36. The resized cells are
# legalized, their nets routed again, and the fill cells come back. The result is written as 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_mend_route.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]
remove_fillers

if { [check_antennas] } {
  lassign [eco_snapshot $block] cells_before nets_before
  global_route -start_incremental
  set resized [eco_antenna_resize $block $::env(REPORTS_DIR)/6_0_mend_antennas_left.log]
  if { $resized > 0 } {
    eco_legalize $block $cells_before 1 5
    set wires 0
    foreach name [eco_edited_nets $block $cells_before $nets_before eco_mend_finish] {
      set net [$block findNet $name]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr wires
      }
    }
    puts "eco_mend_finish: $wires wires taken out"
    global_connect
  }
  global_route -end_incremental -allow_congestion
  if { $resized > 0 } {
    detailed_route {*}[eco_route_args $::env(REPORTS_DIR)/6_0_mend_finish_drc.rpt]
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_mend_antennas.log
if { ![design_is_routed -verbose] } {
  utl::error FLW 965 "The ECO's mend left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
source [file join [file dirname [info script]] check_supplies.tcl]
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
