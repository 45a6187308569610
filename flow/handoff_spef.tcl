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
# As for the ECO (flow/eco_extract.tcl), one copy a corner, typical at the nominal capacitance.
source [file join [file dirname [info script]] corner_spef.tcl]
foreach corner {slow typ fast} {
  corner_spef $nominal $corner $handoff/kenora_chip_$corner.spef
}
file delete $nominal
