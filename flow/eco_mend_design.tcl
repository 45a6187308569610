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
# Cells keep their place unless edited, and the edited nets are listed for the mend's held-wire router
# (flow/eco_mend_hold.tcl takes out their wires, flow/eco_route.py routes them).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_procs.tcl]
eco_parasitics mend
set block [ord::get_db_block]

remove_fillers
lassign [eco_snapshot $block] cells_before nets_before

# ANTENNA NETS (flow/eco_procs.tcl)
eco_antenna_resize $block $::env(REPORTS_DIR)/6_0_mend_antennas_before.log

# SLEW AND CAPACITANCE AT PINS, BY THE DRIVER'S SIZE (second and third rounds)
# Where a round may resize across footprints, the driver of each pin over its slew or capacitance limit on the
# extracted parasitics is resized (mend_limit_resize). A resized driver keeps its net, so this view judges it on the net's extracted wire, where a buffer
# added by the repair below would be judged without one: in both rounds on run 38's ECO result the repair put a
# sg13g2_buf_1 behind the hold buffer of u_slot_up's A_REN, which legalization had left below the macro, 850 um
# of wire from the pin on the macro's far side, and the pin read 1.686 ns, then 1.781 ns, against 0.595.
# The pins over the CHECK limit (slew or capacitance), written to REPORT.
proc mend_limit_pins { report check } {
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
# Each pin over its CHECK limit (slew or capacitance) on the extracted parasitics: the cell that drives it, an
# output pin's own cell or an input pin's net driver, takes the smallest larger size of its family that brings
# the pin under the limit, or the largest there is (flow/eco_procs.tcl, eco_upsize). In run 44 the repair
# buffer wire17050 (a sg13g2_buf_1) drove 312 fF against 300.
proc mend_limit_resize { block report check } {
  set resized 0
  set pins [mend_limit_pins $report $check]
  foreach pin_name $pins {
    set pin [$block findITerm $pin_name]
    if { $pin == "NULL" } {
      continue
    }
    set driver ""
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    } elseif { [$pin getNet] != "NULL" } {
      foreach iterm [[$pin getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
    }
    if { $driver == "" || [$driver isDoNotTouch] } {
      puts "eco_mend_design: $pin_name has no driver that may be resized"
      continue
    }
    set master [$driver getMaster]
    set chosen [eco_upsize $driver { expr { [lsearch -exact [mend_limit_pins $report $check] $pin_name] < 0 } }]
    if { [$driver getMaster] == $master } {
      puts "eco_mend_design: $pin_name: [$driver getName] ([$master getName]) has no larger size"
      continue
    }
    incr resized
    puts "eco_mend_design: [$driver getName] [$master getName] -> [[$driver getMaster] getName] for $check at\
          $pin_name[expr { $chosen == "" ? ", still over the limit" : "" }]"
  }
  puts "eco_mend_design: [llength $pins] pins over the $check limit, $resized drivers resized"
}
if { !$::env(KENORA_MEND_MATCH_FOOTPRINT) } {
  mend_limit_resize $block $::env(REPORTS_DIR)/6_0_mend_slew_pins.rpt slew
  mend_limit_resize $block $::env(REPORTS_DIR)/6_0_mend_capacitance_pins.rpt capacitance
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
eco_legalize $block $cells_before 1 $::env(KENORA_MEND_FREE_WINDOW)

eco_list_nets [eco_edited_nets $block $cells_before $nets_before eco_mend_design]
report_worst_slack -max -digits 3
orfs_write_db $::env(RESULTS_DIR)/6_1_mend_design.odb
