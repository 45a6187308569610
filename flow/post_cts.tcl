set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Role of a cell on a clock path, entered at one of its pins: it passes the clock on (buffer, inverter,
# clock gate, clock mux, input pad) or ends it (flop, latch, macro, output pad).
proc clock_role { iterm } {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isPad] } {
    return [expr { $pin == "pad" ? "pass" : "sink" }]
  }
  if { [$master isBlock] } {
    return sink
  }
  switch -glob -- [$master getName] {
    sg13g2_buf_* - sg13g2_dlygate* { return [expr { $pin == "A" ? "buffer" : "sink" }] }
    sg13g2_inv_* { return [expr { $pin == "A" ? "inverter" : "sink" }] }
    sg13g2_slgcp_* - sg13g2_lgcp_* { return [expr { $pin == "CLK" ? "pass" : "sink" }] }
    sg13g2_mux2_* { return [expr { $pin == "A0" || $pin == "A1" ? "pass" : "sink" }] }
    default { return sink }
  }
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A clock gate's GATE pin is its enable, not a clock.
proc is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { ![$master isBlock] && ![$master isPad] && [clock_role $iterm] == "sink"
                 && ![string match sg13g2_*lgcp_* [$master getName]]
                 && [lsearch -exact {CLK GATE GATE_N} [[$iterm getMTerm] getName]] >= 0 }]
}

# CLONED CLOCK CELLS
# The tree builder may clone a clock mux or gate to split its loads, and connects only the input that it
# traced the clock through. Run 06 lost core_clk on the clone of the line clock mux, so half the line tree had
# no clock in test mode. Every input that a clone left open gets the original cell's net.
foreach inst [$block getInsts] {
  if { ![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name] } {
    continue
  }
  set original [$block findInst $original_name]
  if { $original == "NULL" } {
    utl::error FLW 941 "Clone [$inst getName] has no original $original_name."
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] != "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [[$original findITerm $pin] getNet]
    if { $net == "NULL" } {
      utl::error FLW 942 "Neither [$inst getName] nor its original has a net on $pin."
    }
    $iterm connect $net
    puts "post_cts: [$inst getName]/$pin joined to [$net getName] as on $original_name"
  }
}

# SRAM CLOCK PORTS ON THE REGISTER TREE
# Each port that flow/pre_cts.tcl took off gets a buffer of its own, a sibling of the nearest leaf
# buffer of the same tree that has room on its input net. The port is then clocked at the level of the
# registers around it. Only buffers and an even number of inverters lie between the port's old net and
# that leaf, so the port keeps its phase and no clock gate.
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_buffers 0
foreach port $::sram_clock_ports {
  lassign $port inst_name net_name pins
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]

  # Leaf nets below the old net, with the driving buffer and the parity of inverters above them
  set leaves {}
  set queue [list [list $root 0]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set role [clock_role $load]
      if { $role == "buffer" || $role == "inverter" } {
        set next [output_net [$load getInst]]
        if { $next != "NULL" } {
          lappend queue [list $next [expr { $role == "inverter" ? !$inverted : $inverted }]]
        }
      } elseif { [is_register_clock $load] } {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if { $registers > 0 && !$inverted && $driver != "NULL"
         && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      lappend leaves [$driver getInst]
    }
  }

  # Port pins' centre, and the side of the macro they lie on
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    incr pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set pin_x [expr { $pin_x / [llength $pins] }]
  set pin_y [expr { $pin_y / [llength $pins] }]
  set macro_box [$inst getBBox]

  set ranked {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    lappend ranked [list $leaf [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
  }
  set sibling ""
  foreach entry [lsort -integer -index 1 $ranked] {
    set leaf [lindex $entry 0]
    set parent [[$leaf findITerm A] getNet]
    if { [llength [$parent getITerms]] <= 8 } {
      set sibling $leaf
      break
    }
  }

  if { $sibling == "" } {
    utl::warn FLW 940 "No leaf buffer below $net_name for $inst_name [join $pins], so it goes back on its old net."
    foreach pin $pins {
      [$inst findITerm $pin] connect $root
    }
    continue
  }

  set name kenora_sram_clkbuf_$sram_buffers
  set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
  set leaf_net [odb::dbNet_create $block kenora_sram_clknet_$sram_buffers]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $leaf_net
    }
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $leaf_net
  }

  # Just outside the halo on the pins' side; detailed placement legalizes it.
  if { $pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y } {
    set y [expr { [$macro_box yMin] - $halo - 2 * $row_height }]
  } else {
    set y [expr { [$macro_box yMax] + $halo + $row_height }]
  }
  $buffer setLocation [expr { $pin_x - [[$buffer getMaster] getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  incr sram_buffers
  puts [format "post_cts: %s %s on %s beside %s" $inst_name [join $pins /] $name [$sibling getName]]
}
global_connect
detailed_placement
puts "post_cts: $sram_buffers SRAM clock ports on leaf buffers of the register tree"

# TIMING REPAIR
# Port budgets and the flow's repair follow the built tree, so the constraints are read again with
# propagated clocks before setup is repaired.
set ::clock_tree_built 1
read_sdc $::env(KENORA_SDC)
estimate_parasitics -placement

# Loads of a clock net driven by a buffer: the driver, the number of tree buffers and inverters it drives, and
# the register clock pins on it. Any other net gives an empty list.
proc buffered_clock_loads { net } {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL"
       || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    return {}
  }
  set branches 0
  set registers {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set role [clock_role $load]
    if { $role == "buffer" || $role == "inverter" } {
      incr branches
    } elseif { [is_register_clock $load] } {
      lappend registers $load
    }
  }
  return [list $driver $branches $registers]
}

# LONE CLOCK SINKS
# The tree builder gives a leaf buffer only to a cluster of two or more sinks, and wires a register with no
# other sink within its cluster diameter straight onto the branch net above, which may end hundreds of um
# away: run 15 hung u_core_running_sync/q 865 um from its branch buffer (243 ps of clock slew at sign-off,
# against 150). Each register clock pin on a net that also drives tree buffers, and more than LONE_SINK_REACH
# um from the net's driver, gets a leaf buffer beside it, which also puts it at its peers' depth.
set lone_sink_reach [expr { $::env(LONE_SINK_REACH) * $dbu }]
set lone_sinks {}
foreach net [$block getNets] {
  set loads [buffered_clock_loads $net]
  if { $loads == {} } {
    continue
  }
  lassign $loads driver branches registers
  if { $branches == 0 } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach load $registers {
    lassign [[$load getInst] getLocation] x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > $lone_sink_reach } {
      lappend lone_sinks [list [$net getName] [[$load getInst] getName]/[[$load getMTerm] getName] $x $y \
                            $distance [[$driver getInst] getName]]
    }
  }
}

set lone_buffers 0
foreach entry $lone_sinks {
  lassign $entry net_name pin_name x y distance driver_name
  set buffer [insert_buffer -net $net_name -load_pins [get_pins $pin_name] -buffer_cell sg13g2_buf_8 \
                -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
                -buffer_name kenora_lone_clkbuf_$lone_buffers -net_name kenora_lone_clknet_$lone_buffers]
  [output_net [sta::sta_to_db_inst $buffer]] setSigType CLOCK
  puts [format "post_cts: %s on a leaf buffer of its own, %.0f um from %s" $pin_name \
          [expr { $distance / double($dbu) }] $driver_name]
  incr lone_buffers
}

# FAR SINKS ON A LEAF NET
# The tree builder's clusters can also leave part of a leaf far from its buffer: in run 20 the leaf
# clknet_2_0__leaf of column 0's result_clk, a sg13g2_buf_16 at (1531, 1210) um, drove three result registers
# near it and three about 205 um south at y = 1005 um, across the column 1 macro band, and sign-off read
# 195.9 ps of clock slew at the typical corner on those three pins (against 150). On a leaf net (one that drives
# no tree buffer), the registers more than LONE_SINK_REACH um from the driver are gathered into groups of at
# most eight whose pins lie within half that reach of the group's first pin, and each group gets a leaf buffer
# at its centre, on the old leaf net.
set far_groups {}
foreach net [$block getNets] {
  set loads [buffered_clock_loads $net]
  if { $loads == {} } {
    continue
  }
  lassign $loads driver branches registers
  if { $branches > 0 } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set groups {}
  foreach load $registers {
    lassign [[$load getInst] getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) <= $lone_sink_reach } {
      continue
    }
    set placed 0
    for { set i 0 } { $i < [llength $groups] } { incr i } {
      lassign [lindex $groups $i] first_x first_y members
      if { abs($x - $first_x) + abs($y - $first_y) <= $lone_sink_reach / 2 && [llength $members] < 8 } {
        lset groups $i 2 [concat $members [list [list $load $x $y]]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list [list $load $x $y]]]
    }
  }
  foreach group $groups {
    lappend far_groups [list [$net getName] [[$driver getInst] getName] $driver_x $driver_y [lindex $group 2]]
  }
}
set far_buffers 0
foreach entry $far_groups {
  lassign $entry net_name driver_name driver_x driver_y members
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member load x y
    # One pin at a time: a list of names would quote their escaped brackets once more.
    lappend pins {*}[get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr { $sum_x / double([llength $members]) }]
  set centre_y [expr { $sum_y / double([llength $members]) }]
  if { [llength $pins] != [llength $members] } {
    utl::error FLW 943 "post_cts: [llength $members] far sinks on $net_name, but [llength $pins] pins found."
  }
  set buffer [insert_buffer -net $net_name -load_pins $pins -buffer_cell sg13g2_buf_8 \
                -location [list [expr { $centre_x / $dbu }] [expr { $centre_y / $dbu }]] \
                -buffer_name kenora_far_clkbuf_$far_buffers -net_name kenora_far_clknet_$far_buffers]
  [output_net [sta::sta_to_db_inst $buffer]] setSigType CLOCK
  puts [format "post_cts: %d sinks of %s on a leaf buffer of their own, %.0f um from %s" [llength $members] \
          $net_name [expr { (abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu }] $driver_name]
  incr far_buffers
}
# WIDE CLOCK NETS
# The tree builder can hang all the leaf buffers of a small gated tree on the tree's root: in run 33 the
# roots of eleven gated trees (u_core_engine's tdm_word_clk, the eight TDM receive slot clocks among them),
# each an sg13g2_buf_16, drove 16 sg13g2_buf_16 leaf buffers, and sign-off's fanout check read 16 against the
# Liberty limit of 8. Each clock net whose driver is a buffer and that has more than eight loads has its loads
# sorted along the longer side of their box and split into runs of at most eight; each run after the first
# gets a copy of the driver on the driver's input net, at the run's centre. No level is added, so the tree's
# insertion delay and balance stay as built, and the input net gains one load a copy.
set wide_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL"
       || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
    }
  }
  if { [llength $loads] > 8 } {
    lappend wide_nets [list $net [$driver getInst] $loads]
  }
}
set wide_copies 0
foreach entry $wide_nets {
  lassign $entry net driver loads
  set placed {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend placed [list $load $x $y]
  }
  set xs [lmap entry $placed { lindex $entry 1 }]
  set ys [lmap entry $placed { lindex $entry 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set placed [lsort -integer -index $axis $placed]
  set runs [expr { ([llength $placed] + 7) / 8 }]
  set size [expr { ([llength $placed] + $runs - 1) / $runs }]
  set input_net [[$driver findITerm A] getNet]
  for { set run 1 } { $run < $runs } { incr run } {
    set members [lrange $placed [expr { $run * $size }] [expr { ($run + 1) * $size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] kenora_wide_clkbuf_$wide_copies]
    set copy_net [odb::dbNet_create $block kenora_wide_clknet_$wide_copies]
    $copy_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $copy_net
    foreach member $members {
      set load [lindex $member 0]
      $load disconnect
      $load connect $copy_net
    }
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    incr wide_copies
  }
  puts [format "post_cts: %d loads of %s split over %d buffers" [llength $loads] [$net getName] $runs]
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] == "CLOCK" && $driver != "NULL"
       && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    set count [llength [lmap load [$net getITerms] { if { [$load isInputSignal] } { set load } else continue }]]
    if { $count > 8 } {
      utl::warn FLW 944 "post_cts: clock net [$net getName] still drives $count loads."
    }
  }
}

global_connect
detailed_placement
puts "post_cts: $lone_buffers lone clock sinks on leaf buffers of their own"
puts "post_cts: $far_buffers groups of far sinks on leaf nets on leaf buffers of their own"
puts "post_cts: $wide_copies copies of clock buffers that drove more than eight loads"
estimate_parasitics -placement

# SRAM READ DATA
# The macros' output tables end at 64 fF, which sign-off reads as their limit at the typical and fast corners,
# while the slow view that the flow repairs against has no limit. Run 09 had read data nets of up to 396 um
# (95 fF at the typical corner). Each read data net that spans more than SRAM_OUTPUT_SPAN um gets a buffer
# beside its pin, just outside the halo, kept from removal by the timing repair. The timing repair cannot do
# this itself: on run 09's routed database it reported "makeBufferedNet failed" (RSZ-0075) for the read data
# pins on its worst paths, u_slot_up's B_DOUT[27] among them.
set sram_output_span [expr { $::env(SRAM_OUTPUT_SPAN) * $dbu }]
set sram_output_buffers 0
set sram_output_buffer_cells {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    if { [$box dx] + [$box dy] <= $sram_output_span } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
    if { [$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax] } {
      set y [expr { ([$macro_box yMin] - $halo - 2 * $row_height) / double($dbu) }]
    } else {
      set y [expr { ([$macro_box yMax] + $halo + $row_height) / double($dbu) }]
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
                  -buffer_name kenora_sram_outbuf_$sram_output_buffers]
    lappend sram_output_buffer_cells $buffer
    incr sram_output_buffers
  }
}
# global_connect passes over cells that are dont_touch: run 14 left these buffers' supply pins on no net, and
# sign-off's grid and IR checks failed on them. They are connected first, and kept from the repair after.
global_connect
foreach buffer $sram_output_buffer_cells {
  set_dont_touch $buffer
}
detailed_placement
puts "post_cts: $sram_output_buffers SRAM read data nets over $::env(SRAM_OUTPUT_SPAN) um buffered beside their pins"
estimate_parasitics -placement

# Slew and capacitance are repaired first, with the flow's margins (flow/config.mk). Run 09's worst setup path
# was an a21oi_2 beside a macro driving 1.2 mm to u_mbist_core's group_mismatch[14] (315 fF, 2.05 ns of slew
# at sign-off), which no limit flagged and on which the timing repair stalled at every stage.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Setup only, which the slow corner sets and reads right here. Hold follows in a session with the fast corner
# alone (flow/repair_hold.tcl), since with both corners loaded the divided clocks' hold edges read the slow
# corner's latency up to their divider.
repair_timing_helper -setup
detailed_placement
# Repair adds buffers after the connection above, so their supplies are connected again.
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# CLOCK TRUNKS
# Every clock net that drives another clock cell, from the input pads down to the nets above the leaf
# buffers, gets double width. Nets are found from the register clock pins upwards.
set clock_nets [dict create]
set queue {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ([is_register_clock $iterm]
         || ([[$inst getMaster] isBlock] && [string match *_CLK [[$iterm getMTerm] getName]])) } {
      lappend queue [$iterm getNet]
    }
  }
}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $clock_nets [$net getName]] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  dict set clock_nets [$net getName] $net
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  foreach input [[$driver getInst] getITerms] {
    if { ![$input isInputSignal] || [$input getNet] == "NULL" || [clock_role $input] == "sink" } {
      continue
    }
    lappend queue [$input getNet]
  }
}

# Width alone is doubled. Release 1.2's gates tripled the trunk nets, and with double spacing as well the
# global routes overflowed in the channel between the slot buffers (run 30, GRT-0232).
create_ndr -name kenora_clock_trunk -width *2
set ndr [$block findNonDefaultRule kenora_clock_trunk]
set trunks 0
set leaf_nets 0
# The tree builder's dummy loads are buffers that drive nothing, so a net that only they load is a leaf.
dict for {name net} $clock_nets {
  set trunk 0
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && [clock_role $load] != "sink" } {
      set next [output_net [$load getInst]]
      if { $next != "NULL" && [llength [$next getITerms]] > 1 } {
        set trunk 1
      }
    }
  }
  if { $trunk } {
    $net setNonDefaultRule $ndr
    incr trunks
  } else {
    incr leaf_nets
  }
}
puts "post_cts: $trunks clock trunk nets on double width, $leaf_nets leaf nets"
