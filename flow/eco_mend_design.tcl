# MEND OF THE ECO: SLEW, CAPACITANCE AND ANTENNA NETS (both corners)
# Reads the ECO's routed database (6_1_fill.odb, copied from 6_1_eco.odb) with its extracted parasitics and
# repairs two things that the ECO (flow/eco.tcl) leaves:
#   - slew, capacitance and fanout on nets that its hold repair made after its own repair_design ran: in run 36
#     the ECO's hold buffer on u_line_port/dn_data_in[31] was legalized about 420 um from the register, and
#     sign-off read 2.669 ns of slew (limit 2.507) and 424.2 fF (limit 300) there;
#   - antenna nets that its diode rounds did not clear: in run 36 five diodes stood within 20 um of
#     wire15908/A (a sg13g2_buf_4), its Metal2 ratio stayed at 216.23 (limit 200), and the net's Metal2 ran
#     316 um up the core's east edge beside two macros, where no row stands to split it. A larger gate at the
#     pin lowers the ratio: the cell takes the smallest larger size of its family that check_antennas passes.
# Cells keep their place unless edited, and the edited nets are listed for flow/eco_mend_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_procs.tcl]
eco_parasitics mend
set block [ord::get_db_block]

remove_fillers
lassign [eco_snapshot $block] cells_before nets_before

# DONT_TOUCH CELLS BACK WHERE THE ECO LEFT THEM
# A round's legalization frees the cells around its new ones, dont_touch cells among them. In the first round on
# run 38's ECO result two of u_slot_dn's read data buffers (flow/post_cts.tcl) moved about 240 um from their
# pins, and sign-off read 79.11 and 73.56 fF on B_DOUT[14] and B_DOUT[13] against the macro's 64. Each dont_touch
# cell that stands elsewhere than in the ECO's result (6_1_eco.odb) goes back there; the cells that overlap it
# are legalized around it with every other cell locked. In the first round nothing has moved, so nothing changes.
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(RESULTS_DIR)/6_1_eco.odb
set eco_block [[$eco_db getChip] getBlock]
set restored {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  set eco_inst [$eco_block findInst [$inst getName]]
  if { $eco_inst == "NULL" || [$eco_inst getLocation] == [$inst getLocation] } {
    continue
  }
  lassign [$inst getLocation] x0 y0
  lassign [$eco_inst getLocation] x1 y1
  puts [format "eco_mend_design: %s back to where the ECO left it, %.1f um away" [$inst getName] \
          [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron]) }]]
  # The orientation first: set after the location, it moved the cell off its row's rails (run 44's final report
  # stopped with PSM-0069, a read data buffer's VDD unconnected).
  $inst setOrient [$eco_inst getOrient]
  $inst setLocation $x1 $y1
  lappend restored $inst
}
odb::dbDatabase_destroy $eco_db
if { $restored != {} } {
  set unlocked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    set overlap 0
    if { [lsearch -exact $restored $inst] < 0 } {
      set box [$inst getBBox]
      foreach other $restored {
        set other_box [$other getBBox]
        if { [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
             && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax] } {
          set overlap 1
          break
        }
      }
    }
    if { !$overlap } {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco_mend_design: [llength $restored] dont_touch cells back in place"
}

# ANTENNA NETS (flow/eco_procs.tcl)
eco_antenna_resize $block $::env(REPORTS_DIR)/6_0_mend_antennas_before.log

# SLEW AT PINS, BY THE DRIVER'S SIZE (second round)
# Where a round may resize across footprints, the driver of each pin over its slew limit on the extracted
# parasitics takes the smallest larger size of its family that brings the pin under the limit, or the largest
# there is. A resized driver keeps its net, so this view judges it on the net's extracted wire, where a buffer
# added by the repair below would be judged without one: in both rounds on run 38's ECO result the repair put a
# sg13g2_buf_1 behind the hold buffer of u_slot_up's A_REN, which legalization had left below the macro, 850 um
# of wire from the pin on the macro's far side, and the pin read 1.686 ns, then 1.781 ns, against 0.595.
proc mend_limit_pins { report { check slew } } {
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set file [open $report]
  set pins {}
  set in_check 0
  foreach line [split [read $file] \n] {
    if { [string match "max $check*" $line] } {
      set in_check 1
    } elseif { [regexp {^max } $line] } {
      set in_check 0
    } elseif { $in_check && [string match "*(VIOLATED)*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  close $file
  return [lsort -unique $pins]
}
proc mend_slew_pins { report } {
  return [mend_limit_pins $report slew]
}
proc mend_slew_resize { block report } {
  set resized 0
  set pins [mend_slew_pins $report]
  foreach pin_name $pins {
    set sink [$block findITerm $pin_name]
    if { $sink == "NULL" || ![$sink isInputSignal] } {
      continue
    }
    set driver ""
    foreach iterm [[$sink getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || [$driver isDoNotTouch] } {
      puts "eco_mend_design: $pin_name has no driver that may be resized"
      continue
    }
    set master [$driver getMaster]
    if { ![regexp {^(.*)_(\d+)$} [$master getName] -> family size] } {
      puts "eco_mend_design: $pin_name: driver [$master getName] has no drive suffix"
      continue
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if { [regexp "^[string map {. \\.} $family]_(\\d+)\$" [$other getName] -> other_size] && $other_size > $size } {
          lappend sizes [list $other_size $other]
        }
      }
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $sizes] {
      $driver swapMaster [lindex $candidate 1]
      set chosen [lindex $candidate 1]
      if { [lsearch -exact [mend_slew_pins $report] $pin_name] < 0 } {
        break
      }
    }
    if { $chosen != "" } {
      incr resized
      set still [expr { [lsearch -exact [mend_slew_pins $report] $pin_name] >= 0 }]
      puts "eco_mend_design: [$driver getName] [$master getName] -> [$chosen getName] for $pin_name[expr { $still ? ", still over the limit" : "" }]"
    }
  }
  puts "eco_mend_design: [llength $pins] pins over the slew limit, $resized drivers resized"
}
# A cell output over its capacitance limit takes the smallest larger size of its family whose limit the load
# meets, or the largest there is: in run 44 the repair buffer wire17050 (a sg13g2_buf_1) drove 312 fF against 300.
proc mend_capacitance_resize { block report } {
  set resized 0
  set pins [mend_limit_pins $report capacitance]
  foreach pin_name $pins {
    set pin [$block findITerm $pin_name]
    if { $pin == "NULL" || ![$pin isOutputSignal] || [$pin isInputSignal] } {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if { [$inst isDoNotTouch] || ![regexp {^(.*)_(\d+)$} [$master getName] -> family size] } {
      puts "eco_mend_design: $pin_name ([$master getName]) keeps its cell"
      continue
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if { [regexp "^[string map {. \\.} $family]_(\\d+)\$" [$other getName] -> other_size] && $other_size > $size } {
          lappend sizes [list $other_size $other]
        }
      }
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $sizes] {
      $inst swapMaster [lindex $candidate 1]
      set chosen [lindex $candidate 1]
      if { [lsearch -exact [mend_limit_pins $report capacitance] $pin_name] < 0 } {
        break
      }
    }
    if { $chosen != "" } {
      incr resized
      puts "eco_mend_design: [$inst getName] [$master getName] -> [$chosen getName] for its capacitance"
    }
  }
  puts "eco_mend_design: [llength $pins] pins over the capacitance limit, $resized cells resized"
}
if { !$::env(KENORA_MEND_MATCH_FOOTPRINT) } {
  mend_slew_resize $block $::env(REPORTS_DIR)/6_0_mend_slew_pins.rpt
  mend_capacitance_resize $block $::env(REPORTS_DIR)/6_0_mend_capacitance_pins.rpt
}

# SLEW, CAPACITANCE AND FANOUT, as the ECO repairs them (diodes set aside), on the extracted parasitics, with
# margins of KENORA_MEND_SLEW_MARGIN and KENORA_MEND_CAP_MARGIN percent in place of the flow's 60 and 30: each
# net that the mend edits is routed again among held wires, and the ECO has just repaired every net to the
# flow's margins on its own placement. On run 36's ECO result the flow's margins edited 258 nets.
set ::env(SLEW_MARGIN) $::env(KENORA_MEND_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(KENORA_MEND_CAP_MARGIN)
# The second round of the mend (Makefile, stage mended) resizes across footprints: a buffer that the repair adds
# has no parasitics in this session, so a net that it splits reads as repaired however long its new wire. In the
# first round on run 38's ECO result, the repair put a sg13g2_buf_1 on u_slot_up's A_REN net behind a hold
# buffer that legalization had carried away from the pin; it drove 850 um of new wire, and the extracted slew at
# the pin read 1.686 ns against 0.595.
set ::env(MATCH_CELL_FOOTPRINT) $::env(KENORA_MEND_MATCH_FOOTPRINT)
# Where it resizes across footprints, nets into a dont_touch cell (the SRAM read data buffers of
# flow/post_cts.tcl) are left as they are: the repair tried to buffer u_slot_dn's B_DOUT[14] net before its read
# data buffer and stopped with RSZ-3006.
set kept_nets {}
foreach inst [$block getInsts] {
  if { $::env(KENORA_MEND_MATCH_FOOTPRINT) || ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm isInputSignal] && ![$net isSpecial] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
}
puts "eco_mend_design: [llength $kept_nets] nets into dont_touch cells kept out of the repair"
eco_repair_design $block
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Cells that the edits left as they were are locked; new and resized cells, hold buffers too, go back where the
# repair put them when legalization carries them more than 20 um.
eco_legalize $block $cells_before 1 $::env(KENORA_MEND_FREE_WINDOW) 1

eco_list_nets [eco_edited_nets $block $cells_before $nets_before eco_mend_design]
report_worst_slack -max -digits 3
orfs_write_db $::env(RESULTS_DIR)/6_1_mend_design.odb
