source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
package require json

set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/eco_1_patch.json]
set patch [json::json2dict [read $file]]
close $file

set edited [dict create]
foreach name [dict get $patch nets_edited] {
  dict set edited $name 1
}
set added [dict create]
foreach cell [dict get $patch cells_added] {
  dict set added [lindex $cell 0] 1
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $added [$inst getName]] } {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# REPAIR OF THE EDITED NETS
# Every other net is dont_touch, so that slew, capacitance and fanout are repaired only where the patch
# changed the pins; the rest of the chip was signed off as release 1.0.
set held {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $edited [$net getName]] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
# Placement estimates read short: run 25's routed net of u_core/fanout16188 drove 362.9 fF against the 300 fF
# limit after this repair. The margins leave room for the routed wire.
#
# Run 27's repair split the core BIST start, which reaches the twelve BIST stages across the die, behind an
# sg13g2_buf_2 and a buf_1. Routed, they drove 380.6 and 204.5 fF at slews of 1.20 and 1.29 ns, where the
# placement estimate read 180 and 110 fF, and sign-off read +0.024 ns on u_mbist_core/address[5] (release 1.0:
# +0.222 ns on another path) against the estimate's +1.70 ns at the slow corner. The repair's buffers drive such
# spans, so the two smallest buffers are not used here, nor the delay cells, which the repair took in their
# place (sg13g2_dlygate4sd3_1 with 1.37 ns of delay, in a trial of this step on run 27's patch).
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers
repair_design -verbose -cap_margin 30 -slew_margin 30
unset_dont_use $weak_buffers
set bist_start_end [get_pins -quiet {u_core/u_mbist_core/address[5]$_DFFE_PN0P_/D}]
if { $bist_start_end != "" } {
  report_checks -path_delay max -to $bist_start_end -fields {cap slew fanout}
}

foreach net $held {
  $net setDoNotTouch 0
}

# ROOM FOR THE NEW CELLS
# Fill cells give way within a window around each new or resized cell; every other cell is locked while the
# detailed placer legalizes them.
set fill_masters $::env(FILL_CELLS)
set movers {}
set locked [dict create]
set fills {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name]
       || [lindex [dict get $cells_before $name] 0] != [[$inst getMaster] getName] } {
    lappend movers $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    dict set locked $name $inst
  }
  if { [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 } {
    lappend fills $inst
  }
}

# The detailed placer keeps cells off the blockages and away from their edges, so fill cells near one are not
# used as room.
set margin [ord::microns_to_dbu 10]
set usable {}
foreach fill $fills {
  set fill_box [$fill getBBox]
  set clear 1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$fill_box xMax] > [$box xMin] - $margin && [$fill_box xMin] < [$box xMax] + $margin
         && [$fill_box yMax] > [$box yMin] - $margin && [$fill_box yMin] < [$box yMax] + $margin } {
      set clear 0
      break
    }
  }
  if { $clear } {
    lappend usable $fill
  }
}
# Each one goes into the nearest run of abutting fill cells that is wide enough, at the point of the run nearest
# its target, since a target between far pins can lie over a macro or a full row. The fill cells under it are
# removed; the rest stay locked.
proc fill_runs { fills } {
  set rows [dict create]
  foreach fill $fills {
    set box [$fill getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $fill]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 fill
      if { $run != {} && [lindex $run 1] == $x0 } {
        lset run 1 $x1
        lset run 3 [concat [lindex $run 3] [list $fill]]
      } else {
        if { $run != {} } {
          lappend runs $run
        }
        set run [list [lindex $cell 0] $x1 $y [list $fill]]
      }
    }
    lappend runs $run
  }
  return $runs
}

set fill_removed {}
foreach inst $movers {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best 1e18
  set choice {}
  foreach run [fill_runs $usable] {
    lassign $run x0 x1 y run_fills
    if { $x1 - $x0 < $width } {
      continue
    }
    set x [expr { min(max($cx - $width / 2, $x0), $x1 - $width) }]
    set d [expr { abs($x + $width / 2 - $cx) + abs($y - $cy) }]
    if { $d < $best } {
      set best $d
      set choice [list $x $y [lindex $run_fills 0]]
    }
  }
  if { $choice == {} } {
    utl::error FLW 960 "eco_place: no run of fill cells wide enough for [$inst getName]"
  }
  lassign $choice x y sample
  $inst setOrient [$sample getOrient]
  $inst setLocation $x $y
  set x0 $x
  set x1 [expr { $x + $width }]
  set kept {}
  foreach fill $usable {
    set fill_box [$fill getBBox]
    if { [$fill_box yMin] == $y && [$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 } {
      lappend fill_removed [$fill getName]
      dict unset locked [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $fill
    }
  }
  set usable $kept
}
set before_legal [dict create]
foreach inst $movers {
  dict set before_legal [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $movers {
  lassign [dict get $before_legal [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set shift [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $shift > [ord::microns_to_dbu 20] } {
    puts "eco_place: [$inst getName] moved [ord::dbu_to_microns $shift] um in legalization, from $x0 $y0 to $x1 $y1"
  }
}
dict for {name inst} $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] != [$inst getLocation] } {
    lappend moved $name
  }
}
set file [open $::env(RESULTS_DIR)/eco_2_place.txt w]
puts $file "movers [llength $movers]"
foreach inst $movers {
  puts $file "mover [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $file "fill_removed [llength $fill_removed]"
foreach name $fill_removed {
  puts $file "fill_removed $name"
}
foreach name $moved {
  puts $file "moved $name"
}
close $file
puts "eco_place: [llength $movers] new or resized cells placed, [llength $fill_removed] fill cells removed,\
  [llength $moved] start cells moved"

orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
