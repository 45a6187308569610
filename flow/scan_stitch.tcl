set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# CLOCK TREE OF A FLOP
# Walks back from a clock pin through inverters, buffers and clock gates to the clock mux or pad that roots
# the tree. Returns the root and the edge that the flop takes.
proc scan_clock_root { iterm } {
  set inverted 0
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "scan_stitch: [[$iterm getInst] getName] has an open clock pin"
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_inv_* {
        set inverted [expr { !$inverted }]
        set iterm [$inst findITerm A]
      }
      sg13g2_buf_* {
        set iterm [$inst findITerm A]
      }
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set iterm [$inst findITerm CLK]
      }
      default {
        return [list [$inst getName] [expr { $inverted ? "fall" : "rise" }]]
      }
    }
  }
}

# First stage of a synchronizer or reset synchronizer (rtl/synchronizer.sv, rtl/reset_synchronizer.sv): a
# register named stage1 without an index. The multiplier's pipeline registers stage1[N] are none.
proc scan_first_stage { inst } {
  return [regexp {/stage1\$} [$inst getName]]
}

proc scan_pad_net { block name } {
  set pad [$block findInst $name]
  if { $pad == "NULL" } {
    error "scan_stitch: pad $name not found"
  }
  return [[$pad findITerm p2c] getNet]
}

# SCAN FLOPS BY TREE
set trees [dict create]
set flop_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_dfrbp* $master] } {
    error "scan_stitch: [$inst getName] is no scan flop"
  }
  if { ![string match sg13g2_sdf* $master] } {
    continue
  }
  lassign [scan_clock_root [$inst findITerm CLK]] root edge
  dict lappend trees [list $edge $root] $inst
  incr flop_total
}

# CHAIN ORDER
# Falling-edge trees come first, so that they lead their chain and need no lockup latch into the rising
# trees behind them. Trees follow in order of their centre from south to north, and each tree is walked in a
# serpentine over bands 30 um high, which gave a third less scan wire than 100 um on the placed design.
set row_height [expr { 30 * $dbu }]
set tree_order {}
dict for {tree members} $trees {
  set y_sum 0
  foreach inst $members {
    incr y_sum [lindex [$inst getLocation] 1]
  }
  lappend tree_order [list [expr { [lindex $tree 0] == "fall" ? 0 : 1 }] [expr { $y_sum / [llength $members] }] $tree]
}
set tree_order [lsort -integer -index 1 $tree_order]
set tree_order [lsort -integer -index 0 $tree_order]

set sequence {}
foreach item $tree_order {
  set tree [lindex $item 2]
  set keyed {}
  foreach inst [dict get $trees $tree] {
    lassign [$inst getLocation] x y
    set row [expr { $y / $row_height }]
    lappend keyed [list $inst $row [expr { $row % 2 ? -$x : $x }]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend sequence [list [lindex $entry 0] $tree]
  }
  puts "scan_stitch: tree [lindex $tree 1], [lindex $tree 0] edge, [llength [dict get $trees $tree]] flops"
}

# CHAIN ENDS
# Chain inputs are the pdm_data pads' core-side nets, and each chain ends on the scan input of its test mux.
set scan_enable_net [scan_pad_net $block u_pad_scan_en/u_cell]
set test_muxes [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_core/gen_scan_out\[(\d+)\]\.u_scan_out/u_cell$} [string map {\\ {}} [$inst getName]] -> index] } {
    dict set test_muxes $index $inst
  }
}
if { [dict size $test_muxes] != $chain_count } {
  error "scan_stitch: [dict size $test_muxes] test muxes found for $chain_count chains"
}

# STITCH
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report {}
set lockup_total 0
set shortest $flop_total
set longest 0
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $flop_total / $chain_count + ($chain < $flop_total % $chain_count) }]
  set members [lrange $sequence $start [expr { $start + $length - 1 }]]
  incr start $length

  # A synchronizer's first stage must end no run of flops on one tree. At the chain's end its output would
  # also reach a pad through the test mux with test_mode high, and before a change of tree it would feed a
  # lockup latch or another tree's flop: a second load that the crossing check rejects (run 16:
  # u_line_por_sync stage1 into scan_lockup_3_0). The last flop of such a run trades places with the nearest
  # earlier flop of the same run that is no first stage.
  set index 0
  while { $index < $length } {
    set tree [lindex $members $index 1]
    set last $index
    while { $last + 1 < $length && [lindex $members [expr { $last + 1 }] 1] == $tree } {
      incr last
    }
    if { [scan_first_stage [lindex $members $last 0]] } {
      set swap [expr { $last - 1 }]
      while { $swap >= $index && [scan_first_stage [lindex $members $swap 0]] } {
        incr swap -1
      }
      if { $swap < $index } {
        error "scan_stitch: chain $chain has a run of [expr { $last - $index + 1 }] flops on tree\
          [lindex $tree 1] with no flop to end it on"
      }
      set moved [lindex $members $swap]
      set members [linsert [lreplace $members $swap $swap] $last $moved]
      puts "scan_stitch: chain $chain, tree [lindex $tree 1]: [[lindex $moved 0] getName] ends the run,\
        after [[lindex $members [expr { $last - 1 }] 0] getName]"
    }
    set index [expr { $last + 1 }]
  }

  set previous_net [scan_pad_net $block u_pad_pdm_data_$chain/u_cell]
  set previous "NULL"
  set previous_tree ""
  set lockups 0
  set falling 0
  foreach member $members {
    lassign $member inst tree
    lassign $tree edge

    # Lockup latch where the chain changes tree on the same edge. It holds the previous flop's bit while that
    # flop's clock pin is high, so that skew between the two trees cannot cost a bit.
    if { $previous != "NULL" && $tree != $previous_tree && $edge == [lindex $previous_tree 0] } {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set reset_net [odb::dbNet_create $block ${name}_reset]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $reset_net
      [$latch findITerm RESET_B] connect $reset_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      foreach cell [list $latch $tie] {
        $cell setLocation [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
        $cell setPlacementStatus PLACED
      }
      lappend report "$chain lockup $name"
      set previous_net $latch_net
      incr lockups
    }

    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous_net
    set scan_enable [$inst findITerm SCE]
    $scan_enable disconnect
    $scan_enable connect $scan_enable_net

    set q [$inst findITerm Q]
    set previous_net [$q getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous_net
    }
    set previous $inst
    set previous_tree $tree
    if { $edge == "fall" } {
      incr falling
    }
    lappend report "$chain $edge [$inst getName]"
  }

  set mux [dict get $test_muxes $chain]
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect $previous_net

  incr lockup_total $lockups
  set shortest [expr { min($shortest, $length) }]
  set longest [expr { max($longest, $length) }]
  puts "scan_stitch: chain $chain has $length flops ($falling falling) and $lockups lockup latches, to [$mux getName]"
}

# HOLD TIE
# The tie that held every SCE low since the scan replacement has no load left.
set tie [$block findInst scan_enable_tie]
if { $tie != "NULL" } {
  set tie_net [[$tie findITerm L_LO] getNet]
  if { [llength [$tie_net getITerms]] != 1 } {
    error "scan_stitch: [expr { [llength [$tie_net getITerms]] - 1 }] pins still on the scan enable tie"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

# Chain list for the shift simulation and the placement checks
if { [info exists ::env(RESULTS_DIR)] } {
  set report_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $report_file [join $report \n]
  close $report_file
}

puts "scan_stitch: $flop_total flops in $chain_count chains of $shortest to $longest, $lockup_total lockup latches"
