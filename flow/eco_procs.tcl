# Procedures of the ECO on the routed database (flow/eco.tcl) and of its mend (flow/eco_mend_*.tcl).

# Extraction rewrites every routed wire in memory. In run 10 the database written after it held none of the
# router's 91,411 patch shapes as such; sign-off's routing check then read 9,588 minimum-area markers (the DRC
# deck found none), and the router, given such wires, stopped with DRT-1010. The parasitics are therefore
# extracted in sessions of their own (flow/eco_extract.tcl), before and after the ECO, and the ECO's sessions only
# read them: PHASE names the extraction.
proc eco_parasitics { phase } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_${phase}_$corner.spef
  }
}

# Master, place and orientation of each cell, and the pins of each signal net.
proc eco_snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Antenna diodes count against the Liberty fanout limit of 8 here, and sign-off sets them aside. The router adds
# them after the last repair, so in run 17 the ECO's fanout repair split 12 nets behind sg13g2_buf_1 buffers,
# and one of them, on the core reset's branch to the TDM transmit FIFO (8 loads and 5 diodes), cost 1.5 ns
# once routed. The diodes leave their nets while slew, capacitance and fanout are repaired.
proc eco_repair_design { block } {
  set diodes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "sg13g2_antennanp" } {
      set iterm [$inst findITerm A]
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend diodes [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  repair_design_helper
  foreach entry $diodes {
    lassign $entry iterm net
    $iterm connect $net
  }
  puts "eco: [llength $diodes] antenna diodes left out of the fanout repair"
}

# Cells that exist in the snapshot with the same master are locked while the others are legalized. Where the rows
# beside a new or resized cell are full, legalization carries it far from where the repair put it: in run 34 the
# buffer on u_slot_dn's B_BIST_MEN landed 337 um from the pin, and sign-off read 0.724 ns of slew there against
# the macro's 0.595. Such a cell goes back to its place, the locked cells within 25 um of it are freed so that
# they can make room, and the rows are legalized again. Hold buffers are left where legalization put them, since
# a longer wire only adds to their delay: in run 36 the ECO carried 257 cells, most of them hold buffers, and
# freeing the 12,788 cells around them all edited 4,564 nets, whose guides the detailed router could not clear
# (about 1,100 markers after 18 iterations). HOLD_BACK 1 puts hold buffers back as well, for an ECO that adds
# few of them. FREE_WINDOW (um) frees the locked cells that near a new or resized cell before the first
# legalization: in the mend of run 36's ECO a resized register found no room among locked cells (DPL-0036).
# Tie cells and dont_touch cells are never freed (eco_held): in the mend of run 36's and run 38's ECO results, a
# freed tie cell beside a slot buffer moved 2 to 4 um, and the held-wire router's new route to the macro's pin
# kept a spacing marker against the macro through its last round; and in the mend's first round on run 38's
# ECO result two of u_slot_dn's read data buffers (dont_touch, flow/post_cts.tcl) were freed and moved about
# 240 um from their pins, where sign-off read 79.11 and 73.56 fF on B_DOUT[14] and B_DOUT[13] against the
# macro's 64.
proc eco_held { inst } {
  return [expr { [$inst isDoNotTouch] || [string match sg13g2_tie* [[$inst getMaster] getName]] }]
}
proc eco_legalize { block cells { hold_back 0 } { free_window 0 } } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { 20 * $dbu }]
  set window [expr { 25 * $dbu }]
  set locked {}
  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $cells $name] && [lindex [dict get $cells $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend placed [list $inst {*}[$inst getLocation]]
    }
  }
  if { $free_window > 0 } {
    set near [expr { $free_window * $dbu }]
    set boxes {}
    foreach entry $placed {
      set box [[lindex $entry 0] getBBox]
      lappend boxes [list [expr { [$box xMin] - $near }] [expr { [$box yMin] - $near }] \
                          [expr { [$box xMax] + $near }] [expr { [$box yMax] + $near }]]
    }
    set freed 0
    foreach other $locked {
      if { [eco_held $other] } {
        continue
      }
      set box [$other getBBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
          $other setPlacementStatus PLACED
          incr freed
          break
        }
      }
    }
    puts "eco: $freed locked cells within $free_window um of [llength $placed] new or resized cells freed"
  }
  detailed_placement

  set far {}
  foreach entry $placed {
    lassign $entry inst x y
    lassign [$inst getLocation] now_x now_y
    set hold [string match hold* [lindex [split [$inst getName] /] end]]
    if { abs($now_x - $x) + abs($now_y - $y) > $reach && (!$hold || $hold_back) } {
      lappend far $entry
    }
  }
  set freed 0
  foreach entry $far {
    lassign $entry inst x y
    puts [format "eco: %s was carried %.1f um by legalization" [$inst getName] \
      [expr { (abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y)) / double($dbu) }]]
    $inst setLocation $x $y
    foreach other $locked {
      if { [$other getPlacementStatus] != "LOCKED" || [eco_held $other] } {
        continue
      }
      set box [$other getBBox]
      if { [$box xMax] > $x - $window && [$box xMin] < $x + $window
           && [$box yMax] > $y - $window && [$box yMin] < $y + $window } {
        $other setPlacementStatus PLACED
        incr freed
      }
    }
  }
  if { $far != {} } {
    puts "eco: [llength $far] cells back in place, $freed locked cells around them freed"
    detailed_placement
    foreach entry $far {
      lassign $entry inst x y
      lassign [$inst getLocation] now_x now_y
      puts [format "eco: %s now %.1f um from where the repair put it" [$inst getName] \
        [expr { (abs($now_x - $x) + abs($now_y - $y)) / double($dbu) }]]
    }
  }

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets that are new, lost or gained a pin, or touch a cell that moved, resized or turned: their names, with the
# counts printed under TAG.
proc eco_edited_nets { block cells_before nets_before tag } {
  set moved [dict create]
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { ![dict exists $cells_before $name] } {
      dict set moved $name 1
      incr added
    } elseif { [dict get $cells_before $name] != $now } {
      dict set moved $name 1
      incr changed
    }
  }
  set removed 0
  dict for {name state} $cells_before {
    if { [$block findInst $name] == "NULL" } {
      incr removed
    }
  }
  set nets_after [lindex [eco_snapshot $block] 1]
  set edited {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set touched [expr { ![dict exists $nets_before $name]
                        || [dict get $nets_before $name] != [dict get $nets_after $name] }]
    if { !$touched } {
      foreach iterm [$net getITerms] {
        if { [dict exists $moved [[$iterm getInst] getName]] } {
          set touched 1
          break
        }
      }
    }
    if { $touched } {
      lappend edited $name
    }
  }
  puts "$tag: $added cells added, $changed resized or moved, $removed removed; [llength $edited] nets edited"
  return $edited
}

# Detailed routing with the flow's settings; markers go to REPORT.
proc eco_route_args { report } {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  lappend route_args -verbose 1 -output_drc $report
  return $route_args
}

# The larger sizes of MASTER's family (the same name but for the drive suffix), smallest first; none where the
# name has no drive suffix.
proc eco_larger_sizes { master } {
  if { ![regexp {^(.*)_(\d+)$} [$master getName] -> family size] } {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if { [regexp "^[string map {. \\.} $family]_(\\d+)\$" [$other getName] -> other_size] && $other_size > $size } {
        lappend sizes [list $other_size $other]
      }
    }
  }
  set masters {}
  foreach entry [lsort -integer -index 0 $sizes] {
    lappend masters [lindex $entry 1]
  }
  return $masters
}

# INST takes the larger sizes of its family in turn, smallest first, until the script TEST, evaluated in the
# caller's frame, returns true. Returns the size that passed; where none does, returns "" and INST keeps the
# largest size, or its own with RESTORE 1.
proc eco_upsize { inst test { restore 0 } } {
  set master [$inst getMaster]
  foreach other [eco_larger_sizes $master] {
    $inst swapMaster $other
    if { [uplevel 1 $test] } {
      return $other
    }
  }
  if { $restore } {
    $inst swapMaster $master
  }
  return ""
}

# Each cell whose gate pin check_antennas flags takes the smallest larger size of its family (same name but
# for the drive suffix) with which check_antennas passes the net; if none does, it keeps its size. The
# flagged nets go to REPORT. Returns the number of cells resized.
proc eco_antenna_resize { block report } {
  check_antennas -report_file $report
  set file [open $report]
  set net_name ""
  set pin_name ""
  set flagged {}
  foreach line [split [read $file] \n] {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      set net_name $name
    } elseif { [regexp {^\s+Pin: +(\S+)} $line -> name] } {
      set pin_name $name
    } elseif { [string match "*(VIOLATED)*" $line] } {
      if { [lsearch -exact $flagged [list $net_name $pin_name]] < 0 } {
        lappend flagged [list $net_name $pin_name]
      }
    }
  }
  close $file
  set resized 0
  foreach entry $flagged {
    lassign $entry net_name pin_name
    set sink [$block findITerm $pin_name]
    if { $sink == "NULL" } {
      utl::error FLW 960 "eco_mend: antenna pin $pin_name not found in the database"
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    set chosen [eco_upsize $inst { expr { [check_antennas -net $net_name] == 0 } } 1]
    if { $chosen != "" } {
      puts "eco: [$inst getName] [$master getName] -> [$chosen getName] clears the antenna at $pin_name"
      incr resized
    } else {
      puts "eco: no larger size of [$master getName] clears the antenna at $pin_name"
    }
  }
  puts "eco: [llength $flagged] antenna pins, $resized cleared by a larger cell"
  return $resized
}

# Appends NAMES to the list of nets that the mend's sessions edited (6_1_mend_nets.txt), whose wires
# flow/eco_mend_hold.tcl takes out for the held-wire router (flow/eco_route.py).
proc eco_list_nets { names } {
  set file [open $::env(RESULTS_DIR)/6_1_mend_nets.txt a]
  foreach name $names {
    puts $file $name
  }
  close $file
}

# Outputs under MARGIN of hold at the fast corner alone (NEAR: endpoint name to its slack there) get delay cells
# at their pad's input pin: one sg13g2_dlygate4sd3_1 for each 0.2 ns short, about its least delay there at the
# fast corner (0.23 ns on a slot buffer's pin in a trial on run 36's result). An output keeps its cells only where
# its setup slack is over 1 ns for each, about the cell's delay at the slow corner, plus the ECO's setup margin.
# The cells' names begin with "hold", so that legalization leaves them where it puts them (eco_legalize).
proc eco_output_hold { near margin setup_margin } {
  set inserted 0
  dict for {name slack} $near {
    if { $slack >= $margin || [get_ports -quiet $name] == "" } {
      continue
    }
    set port [get_ports $name]
    set cells [expr { int(ceil(($margin - $slack) / 0.2)) }]
    set setup [find_timing_paths -path_delay max -to $port -endpoint_path_count 1]
    if { $setup == {} } {
      utl::error FLW 967 "eco_output_hold: $name has no setup path"
    }
    set setup_slack [sta::format_time [[lindex $setup 0] slack] 3]
    if { $setup_slack < $cells * 1.0 + $setup_margin } {
      puts [format "eco: %s misses hold by %.3f ns against the margin, but its setup slack of %.3f ns leaves no room" \
              $name [expr { $margin - $slack }] $setup_slack]
      continue
    }
    set pad_input ""
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst findITerm c2p] != "NULL" } {
        set pad_input [get_pins [$inst getName]/c2p]
      }
    }
    if { $pad_input == "" } {
      utl::error FLW 968 "eco_output_hold: no pad input pin found for $name"
    }
    for { set k 0 } { $k < $cells } { incr k } {
      set tag [string map {[ _ ] _} $name]_$k
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_input \
        -buffer_name hold_output_$tag -net_name hold_output_net_$tag
      incr inserted
    }
    puts [format "eco: %s at %.3f ns of hold at the fast corner alone gets %d delay cells at %s" \
            $name $slack $cells [get_full_name $pad_input]]
  }
  puts "eco: $inserted delay cells at outputs"
}
