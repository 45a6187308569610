# CORNER PARASITICS
# The kit's extraction rules have one, nominal, corner, and sign-off times the slow corner at maximum RC and the
# fast at minimum. A corner's copy of the nominal parasitics scales the capacitance unit by that corner's
# KENORA_C_SCALE_* (flow/config.mk) and keeps resistance nominal, as sign-off's do.
proc corner_spef { nominal corner copy } {
  set scale $::env(KENORA_C_SCALE_[string toupper $corner])
  set in [open $nominal r]
  set text [read $in]
  close $in
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]
  if { $count != 1 } {
    error "corner_spef: $nominal has $count lines '*C_UNIT 1 PF', expected one"
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  puts "corner_spef: [file tail $copy], capacitance x $scale"
}
