# Usage: CHECK_SPEF=<parasitics> CHECK_NETLIST=<netlist> CHECK_SCALE=<capacitance unit in pF> CHECK_DIR=<scratch>
#   sta -no_splash -exit tests/check_handoff_spef.tcl
# with LIB_FILES holding the corner's libraries.

proc fail_unchecked { message } {
  puts "HANDOFF spef UNCHECKED: $message"
  exit 1
}

foreach name {CHECK_SPEF CHECK_NETLIST} {
  if { ![info exists ::env($name)] || ![file isfile $::env($name)] } {
    fail_unchecked "no file in $name"
  }
}
foreach name {CHECK_SCALE CHECK_DIR LIB_FILES} {
  if { ![info exists ::env($name)] } {
    fail_unchecked "$name is not set"
  }
}
set spef $::env(CHECK_SPEF)
set view [file tail $spef]
file mkdir $::env(CHECK_DIR)
set stem $::env(CHECK_DIR)/[file rootname $view]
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
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
log_begin $stem.read.log
read_verilog $::env(CHECK_NETLIST)
link_design kenora_chip
if { [catch { read_spef $spef } message] } {
  lappend errors "read_spef: $message"
}
log_end
set in [open $stem.read.log r]
set warnings [lsearch -all -inline -regexp [split [read $in] \n] {^(Warning|Error)}]
close $in
foreach warning [lrange $warnings 0 4] {
  lappend errors $warning
}
if { [llength $warnings] > 5 } {
  lappend errors "[expr { [llength $warnings] - 5 }] more warnings in $stem.read.log"
}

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
