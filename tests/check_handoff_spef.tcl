# Usage: CHECK_SPEF=<parasitics> CHECK_NETLIST=<netlist> CHECK_SCALE=<capacitance unit in pF> CHECK_DIR=<scratch>
#   sta -no_splash -exit tests/check_handoff_spef.tcl
# with LIB_FILES holding the corner's libraries.

set handoff_view spef
source [file join [file dirname [info script]] handoff_common.tcl]
need_files {CHECK_SPEF CHECK_NETLIST}
need_settings {CHECK_SCALE CHECK_DIR LIB_FILES}
set spef $::env(CHECK_SPEF)
set view [file tail $spef]
set stem [scratch_stem $view]
set errors {}

# CAPACITANCE UNIT
set in [open $spef r]
set unit ""
for { set line 0 } { $line < 40 && [gets $in text] >= 0 } { incr line } {
  regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $text -> unit
}
close $in
if { $unit == "" } {
  lappend errors "no *C_UNIT line in pF in the header"
} elseif { ![string is double $unit] || abs($unit - $::env(CHECK_SCALE)) > 1e-6 } {
  lappend errors "*C_UNIT $unit PF, expected $::env(CHECK_SCALE) PF"
}

# READ BACK ON THE NETLIST
# Every name in the parasitics must be found in the netlist, so read_spef must give no warning.
set warnings [read_on_netlist $stem [list read_spef $spef] errors]

# ANNOTATION
# A driver may lack parasitics only where its net has no wire: an unconnected output (the tree's dummy clock
# loads), a net without load, or a port net, whose bond pad meets the pad cell without wire.
report_parasitic_annotation -report_unannotated > $stem.annotation
set in [open $stem.annotation r]
set section ""
set unannotated {}
set partial {}
foreach line [split [read $in] \n] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> count_unannotated] } {
    set section unannotated
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> count_partial] } {
    set section partial
  } elseif { [regexp {^ (\S+)$} $line -> name] && $section != "" } {
    lappend $section $name
  }
}
close $in
if { ![info exists count_unannotated] || ![info exists count_partial]
     || $count_unannotated != [llength $unannotated] } {
  fail_unchecked "report_parasitic_annotation not parsed ($stem.annotation)"
}
if { $count_partial > 0 } {
  lappend errors "$count_partial drivers partially annotated, first [lindex $partial 0]"
}
set kinds [dict create "port nets" 0 "unconnected outputs" 0 "nets without load" 0]
foreach name $unannotated {
  if { [llength [get_ports -quiet $name]] == 1 } {
    dict incr kinds "port nets"
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    lappend errors "driver $name is not in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" || $net == "NULL" } {
    dict incr kinds "unconnected outputs"
  } elseif { [llength [get_ports -quiet -of_objects $net]] > 0 } {
    dict incr kinds "port nets"
  } elseif { [llength [get_pins -quiet -of_objects $net]] == 1 } {
    dict incr kinds "nets without load"
  } else {
    lappend errors "driver $name has no parasitics"
  }
}

set nets [exec grep -c {^\*D_NET} $spef]
foreach error [lrange $errors 0 19] {
  puts "  $error"
}
set names [expr { [llength $warnings] == 0 ? "no unmatched name" : "[llength $warnings] warnings on reading" }]
set summary "$view: C_UNIT $unit pF, $nets nets with parasitics, $names;\
  unannotated only [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
if { [llength $errors] > 0 } {
  puts "HANDOFF spef FAIL: [llength $errors] errors; $summary"
  exit 1
}
puts "HANDOFF spef PASS: $summary"
