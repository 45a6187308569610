# Timing model of the chip at one corner (CORNERS holds exactly one), from the final database with that corner's
# parasitics and the hand-off func constraints.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set handoff $::env(KENORA_HANDOFF_DIR)
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "handoff: CORNERS must name one corner, not '$corner'"
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the driving cell of a clock port into every arc, and a top that instantiates the
# model adds its own driver again, so the model is written from the func constraints without their
# set_driving_cell lines.
set in [open $handoff/kenora_chip_func.sdc r]
set lines [split [read $in] "\n"]
close $in
set model_sdc $::env(OBJECTS_DIR)/handoff_model_func.sdc
set out [open $model_sdc w]
set dropped 0
foreach line $lines {
  if { [string match "set_driving_cell *" $line] } {
    incr dropped
    continue
  }
  puts $out $line
}
close $out
puts "handoff: $dropped set_driving_cell lines left out of the model's constraints"
read_sdc $model_sdc

# A clock generated on an output port gives the model an arc from that port to itself, so the forwarded clocks
# are deleted here. Their ports then take arcs from the master clock's port, where that clock is not divided
# inside the chip.
foreach clock [all_clocks] {
  set port [get_ports -quiet [get_full_name [lindex [get_property $clock sources] 0]]]
  if { [get_property $clock is_generated] && $port != "" && [get_property $port direction] == "output" } {
    puts "handoff: forwarded clock [get_name $clock] left out of the model"
    delete_generated_clock $clock
  }
}

read_spef $handoff/kenora_chip_$corner.spef
write_timing_model -scene $corner -library_name kenora_chip_$corner $handoff/kenora_chip_$corner.lib
