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
# The kit's extraction rules have one, nominal, corner. Sign-off times the slow corner at maximum RC and the
# fast corner at minimum RC (capacitance 1.12 and 0.88 times nominal in run 16's sign-off parasitics), and
# run 16 missed setup by 0.321 ns at sign-off on paths that read +0.040 ns here with nominal parasitics for
# both corners. Each corner therefore gets its own copy of the parasitics with the capacitance unit scaled
# (KENORA_C_SCALE_SLOW and KENORA_C_SCALE_FAST, flow/config.mk); resistance stays nominal, as in sign-off's.
# The ECO (flow/eco.tcl) reads the same copies.
proc eco_corner_spef { spef corner scale } {
  set in [open $spef r]
  set text [read $in]
  close $in
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]
  if { $count != 1 } {
    error "eco_extract: $spef has $count lines '*C_UNIT 1 PF', expected one"
  }
  set name [file rootname $spef]_$corner.spef
  set out [open $name w]
  puts -nonewline $out $text
  close $out
  return $name
}
foreach corner $::env(CORNERS) {
  set scale $::env(KENORA_C_SCALE_[string toupper $corner])
  set corner_spef [eco_corner_spef $spef $corner $scale]
  read_spef -corner $corner $corner_spef
  puts "eco ($phase): corner $corner reads [file tail $corner_spef], capacitance x $scale"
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
