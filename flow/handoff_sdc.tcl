# One mode's constraints as read on the final database, written out whole by OpenSTA, so that the hand-off SDC
# needs none of the files that the committed constraints source. KENORA_HANDOFF_MODE is func, shift or bist.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set mode $::env(KENORA_HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(KENORA_HOME)/constraints/kenora_$mode.sdc
write_sdc -no_timestamp $::env(KENORA_HANDOFF_DIR)/kenora_chip_$mode.sdc
