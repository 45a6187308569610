# Netlists and the abstract of the chip from the final database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set handoff $::env(KENORA_HANDOFF_DIR)

# NETLISTS
# Fill, decap, I/O filler, corner and bond pad cells carry no logic and stay out, as in the flow's own final
# netlist. Antenna diodes stay in, because the extracted parasitics name their pins and their capacitance
# loads the nets that they guard.
set removed {}
foreach name [find_physical_only_masters] {
  set master [[ord::get_db] findMaster $name]
  if { ![has_liberty_cell $master] || ![has_signal_pins $master] } {
    lappend removed $name
  }
}
puts "handoff: netlists leave out [join $removed {, }]"
write_verilog -remove_cells $removed $handoff/kenora_chip.v
write_verilog -include_pwr_gnd -remove_cells $removed $handoff/kenora_chip_pwr.v

# ABSTRACT
# The pins of the abstract are the bond pads, and every layer over the pad ring and core is blocked.
write_abstract_lef -bloat_occupied_layers $handoff/kenora_chip.lef
