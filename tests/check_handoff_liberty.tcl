# Usage, flat side, in OpenROAD with LIB_FILES holding the corner's libraries:
#   CHECK_SIDE=flat CHECK_ODB=<final database> CHECK_SDC=<hand-off func SDC> CHECK_SPEF=<corner's parasitics>
#   CHECK_TABLE=<table to write> openroad -no_splash -exit tests/check_handoff_liberty.tcl
# then model side, in OpenSTA:
#   CHECK_SIDE=model CHECK_LIB=<timing model> CHECK_SDC=<same SDC> CHECK_TABLE=<same table> CHECK_DIR=<scratch>
#   sta -no_splash -exit tests/check_handoff_liberty.tcl
#
# Both sides time the chip's ports under the same constraints: each clock that enters at an input port in turn,
# every other input and output delayed by 0 against it, no derating, no uncertainty, no driving cell and the
# SDC's port loads. The flat side times the final database, the model side one instance of the model, so a
# difference in slack is the model's own error in clock-to-output delay or in setup or hold constraint.

# A difference above this fails (ns). It is a fifth of the 50 ps hold uncertainty, so that a model error cannot
# use up the margin that a top's hold check relies on.
set tolerance 0.010

set handoff_view liberty
source [file join [file dirname [info script]] handoff_common.tcl]

if { ![info exists ::env(CHECK_SIDE)] || $::env(CHECK_SIDE) ni {flat model} } {
  fail_unchecked "CHECK_SIDE must be flat or model"
}
set side $::env(CHECK_SIDE)
need_files CHECK_SDC
need_settings CHECK_TABLE

# Port loads of the hand-off constraints
proc sdc_lines { pattern } {
  set in [open $::env(CHECK_SDC) r]
  set lines [lsearch -all -inline -glob [split [read $in] \n] $pattern]
  close $in
  return $lines
}

proc clock_names {} {
  return [lmap clock [all_clocks] { get_full_name $clock }]
}

# PORT TIMING
# Slack of the worst path for each clock, port, check and transition, or "delay" where the path ends in a
# set_max_delay bound, which a Liberty check arc cannot carry.
proc port_slacks { clocks inputs outputs } {
  set result [dict create]
  foreach clock $clocks {
    set others [lsearch -all -inline -not -exact [clock_names] $clock]
    foreach port [concat $inputs $outputs] {
      foreach other [clock_names] {
        catch { unset_input_delay -clock $other [get_ports $port] }
        catch { unset_input_delay -clock $other -clock_fall [get_ports $port] }
        catch { unset_output_delay -clock $other [get_ports $port] }
        catch { unset_output_delay -clock $other -clock_fall [get_ports $port] }
      }
    }
    if { [llength $inputs] > 0 } {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $inputs]
    }
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $outputs]
    if { [llength $others] > 0 } {
      set_false_path -from [get_clocks $others] -to [get_ports $outputs]
    }
    foreach port $inputs {
      foreach delay {max min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1]
          if { [llength $ends] > 0 } {
            set end [lindex $ends 0]
            dict set result [list $clock $port $delay $edge] \
              [expr { [$end is_path_delay] ? "delay" : [get_property $end slack] }]
          }
        }
      }
    }
    foreach port $outputs {
      foreach delay {max min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1]
          if { [llength $ends] > 0 } {
            set end [lindex $ends 0]
            set start [get_property $end startpoint_clock]
            if { $start != "" && $start != "NULL" && [get_full_name $start] == $clock } {
              dict set result [list $clock $port $delay $edge] \
                [expr { [$end is_path_delay] ? "delay" : [get_property $end slack] }]
            }
          }
        }
      }
    }
    if { [llength $others] > 0 } {
      unset_path_exceptions -from [get_clocks $others] -to [get_ports $outputs]
    }
  }
  return $result
}

if { $side == "flat" } {
  need_files {CHECK_ODB CHECK_SPEF}
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)

  # The constraints without their driving cells, as the model was written
  set model_sdc [file rootname $::env(CHECK_TABLE)].sdc
  set out [open $model_sdc w]
  set in [open $::env(CHECK_SDC) r]
  foreach line [split [read $in] \n] {
    if { ![string match "set_driving_cell *" $line] } {
      puts $out $line
    }
  }
  close $in
  close $out
  read_sdc $model_sdc
  read_spef $::env(CHECK_SPEF)

  # As in the model, a forwarded clock's port is timed as an output of its master clock
  foreach clock [all_clocks] {
    set port [get_ports -quiet [get_full_name [lindex [get_property $clock sources] 0]]]
    if { [get_property $clock is_generated] && $port != "" && [get_property $port direction] == "output" } {
      delete_generated_clock $clock
    }
  }
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]

  # Clocks that enter at an input port, and the other signal ports
  set clocks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set port [get_ports -quiet [get_full_name [lindex [get_property $clock sources] 0]]]
    if { ![get_property $clock is_generated] && $port != "" } {
      lappend clocks [list [get_full_name $clock] [get_full_name $port] [get_property $clock period]]
      lappend clock_ports [get_full_name $port]
    }
  }
  set ports {}
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    lappend ports [list $name [$bterm getIoType] [$bterm getSigType]]
    if { [$bterm getSigType] != "SIGNAL" || $name in $clock_ports } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" } {
      lappend inputs $name
    } elseif { [$bterm getIoType] == "OUTPUT" } {
      lappend outputs $name
    }
  }
  set slacks [port_slacks [lmap clock $clocks { lindex $clock 0 }] $inputs $outputs]

  set out [open $::env(CHECK_TABLE) w]
  puts $out [list set clocks $clocks]
  puts $out [list set ports $ports]
  puts $out [list set inputs $inputs]
  puts $out [list set outputs $outputs]
  puts $out [list set flat $slacks]
  close $out
  puts "flat timing: [dict size $slacks] port checks in [file tail $::env(CHECK_TABLE)]"
  exit 0
}

# MODEL SIDE
need_files {CHECK_LIB CHECK_TABLE}
need_settings CHECK_DIR
source $::env(CHECK_TABLE)
set view [file tail $::env(CHECK_LIB)]
set errors {}
read_liberty $::env(CHECK_LIB)
set cell [get_lib_cells -quiet */kenora_chip]
if { [llength $cell] != 1 } {
  puts "HANDOFF liberty FAIL: $view has no cell kenora_chip"
  exit 1
}

# PINS
set buses [dict create]
foreach port $ports {
  lassign $port name direction
  if { [llength [get_lib_pins -quiet [get_full_name $cell]/$name]] != 1 } {
    lappend errors "no pin $name"
  }
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
    dict lappend buses $base $index
    dict set direction_of $base $direction
  } else {
    dict set buses $name {}
    dict set direction_of $name $direction
  }
}
if { [llength $errors] > 0 } {
  foreach error [lrange $errors 0 19] {
    puts "  $error"
  }
  puts "HANDOFF liberty FAIL: $view lacks [llength $errors] of [llength $ports] ports"
  exit 1
}

# One instance of the model, with the chip's own ports
set wrapper [scratch_stem $view]_top.v
set out [open $wrapper w]
puts $out "module handoff_top ([join [dict keys $buses] {, }]);"
dict for {name indices} $buses {
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [dict get $direction_of $name]]
  if { $indices == {} } {
    puts $out "  $direction $name;"
  } else {
    puts $out "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  }
}
puts $out "  kenora_chip u_chip ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design handoff_top
foreach clock $clocks {
  lassign $clock name port period
  create_clock -name $name -period $period [get_ports $port]
}

# The model's arcs hold the clock tree's latency, which OpenSTA takes from them only for a propagated clock.
set_propagated_clock [all_clocks]
foreach line [sdc_lines "set_load *"] {
  eval $line
}
set model [port_slacks [lmap clock $clocks { lindex $clock 0 }] $inputs $outputs]

# COMPARISON
# Outputs are compared at their latest arrival only. The model carries one clock-to-output delay an arc, taken
# from the latest path, so at a hold check it arrives later than the chip's earliest path does. That lateness is
# shown apart and not judged.
set compared 0
set worst 0.0
set worst_key ""
set bounded {}
set earliest 0.0
set earliest_key ""
set checked_ports {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key clock port delay edge
  set have [dict exists $model $key]
  set want [dict exists $flat $key]
  if { $want && [dict get $flat $key] == "delay" } {
    lappend bounded "$port $delay $edge to $clock"
    continue
  }
  if { !$have || !$want } {
    lappend errors "$port $delay $edge against $clock: [expr { $have ? {only in the model} : {missing from the model} }]"
    continue
  }
  set difference [expr { [dict get $model $key] - [dict get $flat $key] }]
  if { $port in $outputs && $delay == "min" } {
    if { $difference > $earliest } {
      set earliest $difference
      set earliest_key $key
    }
    continue
  }
  incr compared
  lappend checked_ports $port
  if { abs($difference) > abs($worst) } {
    set worst $difference
    set worst_key $key
  }
  if { abs($difference) > $tolerance } {
    lappend errors [format "%s %s %s against %s: model slack %.4f, flat %.4f ns" $port $delay $edge $clock \
                      [dict get $model $key] [dict get $flat $key]]
  }
}
set unchecked {}
foreach port [concat $inputs $outputs] {
  if { $port ni $checked_ports } {
    lappend unchecked $port
  }
}

foreach error [lrange $errors 0 19] {
  puts "  $error"
}
puts [format "  worst difference %.2f ps (%s)" [expr { 1000.0 * abs($worst) }] $worst_key]
if { $earliest_key != "" } {
  puts [format "  not judged: at hold, the model's outputs arrive up to %.4f ns later than the chip's earliest paths (%s)" \
          $earliest $earliest_key]
}
if { [llength $bounded] > 0 } {
  puts "  unchecked, bounded by set_max_delay in the constraints: [join $bounded {; }]"
}
puts "  unchecked, no path against [join [lmap clock $clocks { lindex $clock 0 }] { or }]: [join $unchecked {, }]"
set summary [format "%s: %d arcs compared, worst difference %.4f ns (tolerance %.3f ns); %d ports unchecked" \
               $view $compared [expr { abs($worst) }] $tolerance [llength $unchecked]]
if { [llength $errors] > 0 || $compared == 0 } {
  puts "HANDOFF liberty FAIL: [llength $errors] errors; $summary"
  exit 1
}
puts "HANDOFF liberty PASS: $summary"
