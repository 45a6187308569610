# CORNER RC
# The platform's wire and layer RC (setRC.tcl) is nominal and serves every corner. Sign-off times the slow
# corner at maximum RC and the fast at minimum, capacitance 1.12 and 0.88 times nominal, so each corner gets
# the platform's values with its capacitance scaled.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach corner $::env(CORNERS) {
  set scale $::env(KENORA_C_SCALE_[string toupper $corner])
  foreach line $rc_lines {
    if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || ![regexp -- {-capacitance\s+(\S+)} $line -> cap] } {
      continue
    }
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr { $cap * $scale }]" scaled
    eval $scaled -corner $corner
  }
}
puts "corner_rc: capacitance scaled for [join $::env(CORNERS) {, }]"
