read_db [expr { [info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) != "" ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set size [expr { round($::env(KEEPOUT_SIZE) * $dbu) }]
set keepout [list [expr { [$core xMax] - $size }] [$core yMin] [$core xMax] [expr { [$core yMin] + $size }]]

set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um { value } {
  global dbu
  return [format %.2f [expr { $value / double($dbu) }]]
}

proc box_of { object } {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr { min($ax2, $bx2) - max($ax1, $bx1) }]
  set height [expr { min($ay2, $by2) - max($ay1, $by1) }]
  return [expr { $width > 0 && $height > 0 ? double($width) * $height : 0.0 }]
}

# Area of the union of boxes, by slabs between the distinct x edges
proc union_area { boxes } {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0.0
  for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
    set x1 [lindex $edges $i]
    set x2 [lindex $edges [expr { $i + 1 }]]
    set spans {}
    foreach box $boxes {
      if { [lindex $box 0] <= $x1 && [lindex $box 2] >= $x2 } {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if { $top == "" || $y1 > $top } {
        set covered [expr { $covered + $y2 - $y1 }]
        set top $y2
      } elseif { $y2 > $top } {
        set covered [expr { $covered + $y2 - $top }]
        set top $y2
      }
    }
    set area [expr { $area + $covered * ($x2 - $x1) }]
  }
  return $area
}

set macros {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master isPad] } {
    if { [$master getType] != "PAD_SPACER" } {
      lappend pads $inst
    }
  } elseif { [$master isCore] && ![$master isFiller]
             && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]] } {
    lappend cells $inst
  }
}

# UTILIZATION
# Placed cells over the core area that the macros, their halos and the keep-out leave
set core_box [box_of $core]
set blocked [list $keepout]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  lappend blocked [list [expr { max($x1 - $halo, [$core xMin]) }] [expr { max($y1 - $halo, [$core yMin]) }] \
    [expr { min($x2 + $halo, [$core xMax]) }] [expr { min($y2 + $halo, [$core yMax]) }]]
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set blocked_area [union_area $blocked]
set free_area [expr { $core_area - $blocked_area }]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set utilization [expr { 100.0 * $cell_area / $free_area }]
set scale [expr { double($dbu) * $dbu }]
puts [format "Core %.0f um2, macros with halos and keep-out %.0f um2, free %.0f um2" \
  [expr { $core_area / $scale }] [expr { $blocked_area / $scale }] [expr { $free_area / $scale }]]
puts [format "Cells %d, %.0f um2, utilization %.1f%% of the free area (target %s +- %s)" \
  [llength $cells] [expr { $cell_area / $scale }] $utilization $::env(TARGET_UTILIZATION) $::env(UTILIZATION_TOLERANCE)]
if { abs($utilization - $::env(TARGET_UTILIZATION)) > $::env(UTILIZATION_TOLERANCE) } {
  fail [format "utilization %.1f%% is off the %s%% target" $utilization $::env(TARGET_UTILIZATION)]
}

# KEEP-OUT
# No cell, signal wire or grid strap in it, and every routing layer blocked over it.
foreach inst [concat $cells $macros] {
  if { [overlap [box_of [$inst getBBox]] $keepout] > 0 } {
    fail "keep-out holds [$inst getName]"
  }
}

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [overlap [box_of $box] $keepout] >= [overlap $keepout $keepout] } {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [lsearch -exact $blocked_layers [$layer getName]] < 0 } {
    fail "keep-out is open to routing on [$layer getName]"
  }
}

foreach net [$block getNets] {
  if { [$net getSWires] != "" } {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [overlap [box_of $sbox] $keepout] > 0 } {
          fail "keep-out holds a [$net getName] special wire at [um [$sbox xMin]] [um [$sbox yMin]]"
          break
        }
      }
    }
  }
}

# Signal wires by their path points, and their layers against the top routing layer
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" || $wire == "NULL" } {
    continue
  }
  $decoder begin $wire
  set previous ""
  set layer ""
  while { [set opcode [$decoder next]] != 12 } {
    if { $opcode <= 3 } {
      set layer [$decoder getLayer]
      set previous ""
      if { [$layer getRoutingLevel] > $top_level } {
        fail "net [$net getName] is routed on [$layer getName]"
      }
    } elseif { $opcode == 6 || $opcode == 7 } {
      set layer [$decoder getLayer]
      if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $top_level } {
        fail "net [$net getName] has a via up to [$layer getName]"
      }
    } elseif { $opcode == 4 || $opcode == 5 } {
      set point [$decoder getPoint]
      lassign $point x y
      if { $previous == "" } {
        set previous $point
      }
      lassign $previous px py
      set segment [list [expr { min($x, $px) - 1 }] [expr { min($y, $py) - 1 }] [expr { max($x, $px) + 1 }] [expr { max($y, $py) + 1 }]]
      if { [overlap $segment $keepout] > 0 } {
        fail "net [$net getName] is routed through the keep-out"
        break
      }
      set previous $point
    }
  }
}

# ROUTING LAYERS
if { $::env(MAX_ROUTING_LAYER) != "Metal5" } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), signals stop at Metal5"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { [$bterm getSigType] == "SIGNAL" && $level > $top_level && ![string match *Top* [[$box getTechLayer] getName]] } {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# PAD SIDES
proc pad_side { inst } {
  global die
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set x [expr { ($x1 + $x2) / 2.0 }]
  set y [expr { ($y1 + $y2) / 2.0 }]
  set distances [list \
    north [expr { [$die yMax] - $y }] south [expr { $y - [$die yMin] }] \
    east [expr { [$die xMax] - $x }] west [expr { $x - [$die xMin] }]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if { $nearest == "" || $distance < $nearest } {
      set nearest $distance
      set side $name
    }
  }
  return $side
}

set expected_sides {
  {^(core_clk|rst_n|test_mode|scan_en|bist_en|bist_done|bist_fail|line_lock|tdm_.*|io(vdd|vss)_n\d)$} north
  {^(a_.*|(vdd|vss|iovdd|iovss)_w\d)$} west
  {^(b_.*|(vdd|vss|iovdd|iovss)_e\d)$} east
  {^(pdm_.*|io(vdd|vss)_s\d)$} south
}
set side_count [dict create north 0 south 0 east 0 west 0]
foreach inst $pads {
  if { ![regexp {^u_pad_([A-Za-z0-9_]+?)(?:[./\\].*)?$} [$inst getName] -> name] } {
    fail "pad [$inst getName] is not named u_pad_<signal>"
    continue
  }
  set side [pad_side $inst]
  dict incr side_count $side
  set wanted ""
  foreach {pattern pattern_side} $expected_sides {
    if { [regexp $pattern $name] } {
      set wanted $pattern_side
    }
  }
  if { $wanted != $side } {
    fail "pad $name is on the $side side, expected [expr { $wanted == "" ? "no pad of that name" : $wanted }]"
  }
  set master [[$inst getMaster] getName]
  if { $master == "sg13g2_IOPadVdd" || $master == "sg13g2_IOPadVss" } {
    if { $side != "east" && $side != "west" } {
      fail "core supply pad $name is on the $side side"
    }
    if { $side == "east" && [[$inst getBBox] yMin] < [lindex $keepout 3] } {
      fail "east core supply pad $name is beside the keep-out"
    }
  }
}
dict for {side count} $side_count {
  if { $count != 16 } {
    fail "$count pads on the $side side, expected 16"
  }
}

# PAD ORDER
# The side lists of the ring script give the order, west to east on the north and south sides and south to
# north on the east and west sides. Only its four list commands are read.
set ring_file [open $::env(FOOTPRINT_TCL)]
set ring_script [read $ring_file]
close $ring_file

set placed [dict create north {} east {} south {} west {}]
foreach inst $pads {
  if { [regexp {^u_pad_([A-Za-z0-9_]+?)(?:[./\\].*)?$} [$inst getName] -> name] } {
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    set side [pad_side $inst]
    set along [expr { $side == "north" || $side == "south" ? $x1 + $x2 : $y1 + $y2 }]
    dict lappend placed $side [list $along $name]
  }
}
set place_of [dict create]
dict for {side row} $placed {
  set order 0
  foreach entry [lsort -integer -index 0 $row] {
    dict set place_of [lindex $entry 1] "$side [incr order]"
  }
}

set out_of_order 0
set listed {}
foreach side {north east south west} {
  if { ![regexp [format {(?:^|\n)set %s_pads \{([^\}]*)\}} $side] $ring_script -> names] } {
    fail "[file tail $::env(FOOTPRINT_TCL)] has no ${side}_pads list"
    incr out_of_order
    continue
  }
  if { [llength $names] != 16 } {
    fail "[file tail $::env(FOOTPRINT_TCL)] lists [llength $names] pads on the $side side, expected 16"
    incr out_of_order
  }
  set order 0
  foreach name $names {
    lappend listed $name
    set wanted "$side [incr order]"
    if { ![dict exists $place_of $name] } {
      fail "pad $name, listed at $wanted, is not placed"
      incr out_of_order
    } elseif { [dict get $place_of $name] != $wanted } {
      fail "pad $name is placed at [dict get $place_of $name], listed at $wanted"
      incr out_of_order
    }
  }
}
dict for {name place} $place_of {
  if { [lsearch -exact $listed $name] < 0 } {
    fail "pad $name is placed at $place and is in no side list"
    incr out_of_order
  }
}
if { $out_of_order == 0 } {
  puts "Pads: [dict size $place_of] placed in the order of the side lists in [file tail $::env(FOOTPRINT_TCL)]"
}

# MACRO ORIENTATION
# Each macro's signal pins face a band, PIN_BAND um between the slot buffers and
# COLUMN_BAND um between a column's rows, across which another macro's pins face back.
proc band_of { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr { [regexp {u_slot_(dn|up)[./\\]} [$inst getName]] ? $::env(PIN_BAND) : $::env(COLUMN_BAND) }]
  return [expr { round($width * $dbu) }]
}
set facing [dict create]
foreach inst $macros {
  set pins ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set box [box_of [$iterm getBBox]]
    if { $pins == "" } {
      set pins $box
    } else {
      set pins [list [expr { min([lindex $pins 0], [lindex $box 0]) }] [expr { min([lindex $pins 1], [lindex $box 1]) }] \
        [expr { max([lindex $pins 2], [lindex $box 2]) }] [expr { max([lindex $pins 3], [lindex $box 3]) }]]
    }
  }
  set box [box_of [$inst getBBox]]
  if { [lindex $pins 1] == [lindex $box 1] && [lindex $pins 3] - [lindex $pins 1] < [[$inst getMaster] getHeight] / 4 } {
    dict set facing $inst down
  } elseif { [lindex $pins 3] == [lindex $box 3] && [lindex $pins 3] - [lindex $pins 1] < [[$inst getMaster] getHeight] / 4 } {
    dict set facing $inst up
  } else {
    dict set facing $inst sideways
  }
  set wanted [expr { [regexp {u_(hist1|slot_up)[./\\]} [$inst getName]] ? "up" : "down" }]
  if { [dict get $facing $inst] != $wanted } {
    fail "macro [$inst getName] ([$inst getOrient]) has its pins facing [dict get $facing $inst], expected $wanted"
  }
}
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  set partner ""
  foreach other $macros {
    set other_box [box_of [$other getBBox]]
    set shared [expr { min([lindex $box 2], [lindex $other_box 2]) - max([lindex $box 0], [lindex $other_box 0]) }]
    if { $shared <= 0 } {
      continue
    }
    if { [dict get $facing $inst] == "down" && [dict get $facing $other] == "up"
         && abs([lindex $box 1] - [lindex $other_box 3] - [band_of $inst]) <= $dbu } {
      set partner $other
    }
    if { [dict get $facing $inst] == "up" && [dict get $facing $other] == "down"
         && abs([lindex $other_box 1] - [lindex $box 3] - [band_of $inst]) <= $dbu } {
      set partner $other
    }
  }
  if { $partner == "" } {
    fail "macro [$inst getName] faces no macro across its band"
  }
}

# SCAN CHAINS
# Chains start at the pdm_data pads; each scan flop's SCD comes from the previous
# flop's Q, through at most buffers and a lockup latch.
set scan_flops {}
foreach inst $cells {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}
if { [llength $scan_flops] == 0 } {
  puts "Scan: no scan flops in this database, chains not traced"
} else {
  proc chain_source { iterm } {
    # Walks back from an input pin through buffers, hold delay cells and lockup latches. The bound only stops
    # a loop: after the repairs with slew and capacitance margins, the scan enable reaches some flops through
    # 16 buffers and hold delay cells from its pad.
    for { set step 0 } { $step < 64 } { incr step } {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        return ""
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver == "" } {
        return ""
      }
      set master [[[$driver getInst] getMaster] getName]
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
        set iterm [[$driver getInst] findITerm A]
        continue
      }
      if { [string match sg13g2_dllrq_* $master] } {
        set iterm [[$driver getInst] findITerm D]
        continue
      }
      return $driver
    }
    return ""
  }
  set heads 0
  set lengths [dict create]
  foreach inst $scan_flops {
    set source [chain_source [$inst findITerm SCD]]
    if { $source == "" } {
      fail "scan flop [$inst getName] has no driver on SCD"
      continue
    }
    set driver [$source getInst]
    if { [string match sg13g2_sdf* [[$driver getMaster] getName]] } {
      continue
    }
    if { [regexp {^u_pad_pdm_data_\d} [$driver getName]] } {
      incr heads
    } else {
      fail "scan flop [$inst getName] shifts from [$driver getName], neither a scan flop nor a chain input"
    }
  }
  puts "Scan: [llength $scan_flops] scan flops, $heads chains from the pdm_data pads"

  # Every scan enable comes from the scan_en pad, through buffers at most. The func and bist constraints cut
  # the scan inputs' hold checks on the strength of this, with scan_en held low.
  set enable_pad [$block findInst u_pad_scan_en/u_cell]
  set off_enable 0
  foreach inst $scan_flops {
    set source [chain_source [$inst findITerm SCE]]
    if { $source == "" || $enable_pad == "NULL" || [$source getInst] != $enable_pad } {
      incr off_enable
      if { $off_enable <= 5 } {
        fail "scan flop [$inst getName] takes its scan enable from elsewhere than the scan_en pad"
      }
    }
  }
  if { $off_enable > 0 } {
    fail "$off_enable scan flops not on the scan_en pad"
  }
  if { $heads != 8 } {
    fail "$heads scan chains, expected 8"
  }

  # A lockup latch feeds scan inputs alone, through buffers at most (antenna diodes aside), so the func and
  # bist constraints can cut the path into it.
  set lockups 0
  set stray_loads 0
  foreach inst [$block getInsts] {
    if { ![string match scan_lockup_* [$inst getName]] || ![string match sg13g2_dl* [[$inst getMaster] getName]] } {
      continue
    }
    incr lockups
    set queue [list [[$inst findITerm Q] getNet]]
    while { [llength $queue] > 0 } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_master [[$load getInst] getMaster]
        if { [string match sg13g2_antenna* [$load_master getName]] } {
          continue
        }
        if { [string match sg13g2_buf_* [$load_master getName]] || [string match sg13g2_dlygate* [$load_master getName]] } {
          foreach output [[$load getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend queue [$output getNet]
            }
          }
        } elseif { [[$load getMTerm] getName] != "SCD" } {
          fail "lockup latch [$inst getName] reaches [[$load getInst] getName]/[[$load getMTerm] getName], not a scan input"
          incr stray_loads
        }
      }
    }
  }
  if { $stray_loads == 0 } {
    puts "Scan: $lockups lockup latches, each feeding scan inputs only"
  }
}

if { $failures > 0 } {
  puts "FAIL: $failures floorplan checks failed"
  exit 1
}
puts "PASS: floorplan targets held"
