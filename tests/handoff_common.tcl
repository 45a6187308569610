# Sourced by each check_handoff_*.tcl after it has set handoff_view to the word of its verdict line.

proc fail_unchecked { message } {
  puts "HANDOFF $::handoff_view UNCHECKED: $message"
  exit 1
}

# ARGUMENTS
proc need_files { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || ![file isfile $::env($name)] } {
      fail_unchecked "no file in $name"
    }
  }
}

proc need_settings { names } {
  foreach name $names {
    if { ![info exists ::env($name)] } {
      fail_unchecked "$name is not set"
    }
  }
}

# Scratch files of a view are named after it in CHECK_DIR
proc scratch_stem { view } {
  file mkdir $::env(CHECK_DIR)
  return $::env(CHECK_DIR)/[file rootname $view]
}

# READ ON THE NETLIST
# The libraries in LIB_FILES and CHECK_NETLIST are read, then command runs, all under one log. A message that
# command stops with and the first five warnings of the log are added to the list in errors_name. Every warning
# is returned, so that the caller can count them.
proc read_on_netlist { stem command errors_name } {
  upvar 1 $errors_name errors
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  log_begin $stem.read.log
  read_verilog $::env(CHECK_NETLIST)
  link_design kenora_chip
  if { [catch { {*}$command } message] } {
    lappend errors "[lindex $command 0]: $message"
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
  return $warnings
}
