# Extraction and timing report around the ECO (flow/eco.tcl), in a session of its own: extraction rewrites the
# routed wires in memory, so this session writes no database. KENORA_ECO_PHASE is "before" (the routed database
# that the ECO reads; its parasitics go to 6_0_eco_before_CORNER.spef for the ECO) or "after" (the ECO's result).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set phase $::env(KENORA_ECO_PHASE)

# As in flow/eco.tcl: b_clk_out mixes the corners' latency with both loaded.
set_false_path -hold -to [get_clocks b_clk_out]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco_$phase.spef
write_spef $spef

# CORNER PARASITICS
# Run 16 missed setup by 0.321 ns at sign-off on paths that read +0.040 ns here with nominal parasitics for
# both corners, so each corner reads its own copy (flow/corner_spef.tcl). The ECO (flow/eco.tcl) reads the
# same copies.
source [file join [file dirname [info script]] corner_spef.tcl]
foreach corner $::env(CORNERS) {
  set corner_copy [file rootname $spef]_$corner.spef
  corner_spef $spef $corner $corner_copy
  read_spef -corner $corner $corner_copy
}
file delete $spef

puts "eco ($phase):"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set file $::env(REPORTS_DIR)/6_0_eco_$phase.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $file
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $file
puts "eco ($phase): endpoints and electrical violators in [file tail $file]"
