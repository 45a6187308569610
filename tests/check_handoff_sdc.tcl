# Usage: CHECK_SDC=<constraints> CHECK_NETLIST=<netlist> CHECK_DIR=<scratch> sta -no_splash -exit tests/check_handoff_sdc.tcl
# with LIB_FILES holding one corner's libraries.

set handoff_view sdc
source [file join [file dirname [info script]] handoff_common.tcl]
need_files {CHECK_SDC CHECK_NETLIST}
need_settings {CHECK_DIR LIB_FILES}
set sdc $::env(CHECK_SDC)
set view [file tail $sdc]
set stem [scratch_stem $view]
set errors {}

# READ ON THE NETLIST
# A name that matches nothing gives a warning, and the constraints must give none.
read_on_netlist $stem [list read_sdc $sdc] errors

# SETUP
# check_setup must report nothing but four kinds of item, each confirmed here on its own: an input whose every
# path is bounded by set_max_delay (the asynchronous reset and bist_en), a register input whose every path is so
# bounded (bist_en's synchronizers, which check_setup lists as unconstrained), an output that is the source of a
# generated clock (the forwarded clocks), and a register pin that check_setup places in the networks of several
# clocks while the timing reaches it with exactly one.
set forwarded {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    foreach source [get_property $clock sources] {
      lappend forwarded [get_full_name $source]
    }
  }
}
proc bounded { ends } {
  if { [llength $ends] == 0 } {
    return 0
  }
  foreach end $ends {
    if { ![$end is_path_delay] } {
      return 0
    }
  }
  return 1
}
proc bounded_input { name } {
  return [bounded [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100000 \
                     -endpoint_path_count 1]]
}
proc bounded_endpoint { name } {
  set pins [get_pins -quiet $name]
  if { $pins == "" } {
    return 0
  }
  return [bounded [find_timing_paths -to $pins -path_delay max -group_path_count 100 -endpoint_path_count 1]]
}
check_setup -verbose > $stem.check_setup
set in [open $stem.check_setup r]
set section ""
set accepted [dict create]
foreach line [split [read $in] \n] {
  if { [regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section] } {
    continue
  }
  if { ![regexp {^  (\S+)$} $line -> item] } {
    if { [string trim $line] != "" } {
      lappend errors "check_setup: $line"
    }
    continue
  }
  if { [string match "input port* missing set_input_delay" $section] && [get_ports -quiet $item] != ""
       && [bounded_input $item] } {
    dict lappend accepted "inputs bounded by set_max_delay" $item
  } elseif { ([string match "output port* missing set_output_delay" $section]
              || [string match "unconstrained endpoint*" $section]) && $item in $forwarded } {
    dict lappend accepted "forwarded clock outputs" $item
  } elseif { [string match "unconstrained endpoint*" $section] && [bounded_endpoint $item] } {
    dict lappend accepted "register inputs bounded by set_max_delay" $item
  } elseif { [string match "register/latch pin* with multiple clocks" $section]
             && [llength [get_property [get_pins $item] clocks]] == 1 } {
    dict lappend accepted "register pins with one clock" $item
  } else {
    lappend errors "check_setup: $section: $item"
  }
}
close $in

set clocks [llength [all_clocks]]
foreach error [lrange $errors 0 19] {
  puts "  $error"
}
set notes [lmap {kind items} $accepted { string cat [llength [lsort -unique $items]] " " $kind }]
set summary "$view: $clocks clocks, no unmatched name, check_setup clean"
if { [llength $notes] > 0 } {
  append summary " but for [join $notes {, }]"
}
if { [llength $errors] > 0 } {
  puts "HANDOFF sdc FAIL: [llength $errors] errors; $view"
  exit 1
}
puts "HANDOFF sdc PASS: $summary"
