# Parasitics of the final database, one copy a corner. Extraction rewrites the routed wires in memory, so this
# session writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set handoff $::env(KENORA_HANDOFF_DIR)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OBJECTS_DIR)/handoff_nominal.spef
write_spef $nominal

# CORNER COPIES
# The kit's rules have one, nominal, corner. As for the ECO (flow/eco_extract.tcl), each corner's copy scales
# the capacitance unit by KENORA_C_SCALE_SLOW, _TYP or _FAST and keeps resistance nominal.
set in [open $nominal r]
set text [read $in]
close $in
foreach corner {slow typ fast} {
  set scale $::env(KENORA_C_SCALE_[string toupper $corner])
  set copy $text
  if { [regsub -line {^\*C_UNIT 1 PF$} $copy "*C_UNIT $scale PF" copy] != 1 } {
    error "handoff: $nominal has no single line '*C_UNIT 1 PF'"
  }
  set out [open $handoff/kenora_chip_$corner.spef w]
  puts -nonewline $out $copy
  close $out
  puts "handoff: kenora_chip_$corner.spef, capacitance x $scale"
}
file delete $nominal
