# PAD JOINTS
global_connect

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vdd [$block findNet VDD]
set top_metal2 [$tech findLayer TopMetal2]
set joint_width [expr { round(9.0 * $dbu) }]
set min_joint_width [expr { round(4.0 * $dbu) }]
set min_joint_cuts 20
set spacing [expr { round(2.0 * $dbu) }]

# Ring segments: the longest TopMetal1 shape of each supply net on each side outside the core
set rings [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "TopMetal1" } {
        continue
      }
      set side [expr { [$sbox xMin] >= [$core xMax] ? "east" : ([$sbox xMax] <= [$core xMin] ? "west" : "") }]
      set key "$net_name $side"
      if { $side != "" && (![dict exists $rings $key] || [$sbox getDY] > [[dict get $rings $key] getDY]) } {
        dict set rings $key $sbox
      }
    }
  }
}

set ring_width [[dict get $rings "VDD east"] getDX]

# TopVia2 cuts of 0.9 um at 1.06 um spacing, 0.5 um inside the metal
proc cuts_across { width } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { max(0, int(($width - 1.0 * $dbu + 1.06 * $dbu) / (1.96 * $dbu))) }]
}

# One via array for each joint width, TopMetal1 to TopMetal2, across the ring
proc joint_via { width } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set name kenora_pad_joint_via_$width
  set via [$block findVia $name]
  if { $via != "NULL" } {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize [expr { round(0.9 * $dbu) }]
  $params setYCutSize [expr { round(0.9 * $dbu) }]
  $params setXCutSpacing [expr { round(1.06 * $dbu) }]
  $params setYCutSpacing [expr { round(1.06 * $dbu) }]
  foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $setter [expr { round(0.5 * $dbu) }]
  }
  $params setNumCutCols [cuts_across $::ring_width]
  $params setNumCutRows [cuts_across $width]
  $via setViaParams $params
  return $via
}
set ::ring_width $ring_width

# Widest stretch of low..high that no span of taken covers
proc free_stretch { low high taken } {
  set best_low $low
  set best_high $low
  set start $low
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
    lassign $span y1 y2
    if { $y1 - $start > $best_high - $best_low } {
      set best_low $start
      set best_high $y1
    }
    set start [expr { max($start, $y2) }]
  }
  return [list $best_low $best_high]
}

proc has_top_metal2 { via_box } {
  set via [$via_box getBlockVia]
  if { $via == "NULL" } {
    set via [$via_box getTechVia]
  }
  set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
  return [expr { [$via getTopLayer] == $top_metal2 || [$via getBottomLayer] == $top_metal2 }]
}

# SHORT JOINTS
# pdngen cuts a pad joint where a TopMetal2 shape of the same net passes within spacing of it without
# lying inside its width.  At the ring's southwest corner the ring's own TopMetal2 side does so, and run
# 16 left both joints of u_pad_vss_w0 2 um short of their TopMetal1 rings, with no via.  Each joint that
# stops short is carried over its ring here, a gap under TM2.b to a shape of its own net is filled so that
# no notch remains, and a TopVia2 array joins it to the ring where the ring's own arrays leave room.
set short {}
foreach inst [$block getInsts] {
  if { [lsearch -exact {sg13g2_IOPadVdd sg13g2_IOPadVss} [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set box [$inst getBBox]
  set side [expr { [$box xMin] >= [$core xMax] ? "east" : "west" }]
  foreach net [list $vdd [$block findNet VSS]] {
    set ring [dict get $rings "[$net getName] $side"]
    set metal2 {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && [$sbox getTechLayer] == $top_metal2 } {
          lappend metal2 $sbox
        }
      }
    }
    foreach sbox $metal2 {
      if { [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax] } {
        continue
      }
      if { $side == "west" && [$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMax]
           && [$sbox xMax] < [$ring xMax] } {
        set gap [list [$sbox xMax] [$sbox yMin] [$ring xMax] [$sbox yMax]]
      } elseif { $side == "east" && [$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMin]
                 && [$sbox xMin] > [$ring xMin] } {
        set gap [list [$ring xMin] [$sbox yMin] [$sbox xMin] [$sbox yMax]]
      } else {
        continue
      }

      # A joint carried over its ring before is left as it is
      lassign $gap x1 y1 x2 y2
      set covered 0
      foreach other $metal2 {
        if { [$other xMin] <= $x1 && [$other xMax] >= $x2 && [$other yMin] <= $y1 && [$other yMax] >= $y2 } {
          set covered 1
        }
      }
      if { !$covered } {
        lappend short [list $inst $net $ring {*}$gap]
      }
    }
  }
}

foreach joint $short {
  lassign $joint inst net ring x1 y1 x2 y2
  set name "[$inst getName] [$net getName]"
  set boxes [list [list $x1 $y1 $x2 $y2]]
  set taken {}
  set meets_ring 0
  foreach other [$block getNets] {
    if { ![$other isSpecial] } {
      continue
    }
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox xMin] >= $x2 + $spacing || [$sbox xMax] <= $x1 - $spacing
             || [$sbox yMin] >= $y2 + $spacing || [$sbox yMax] <= $y1 - $spacing } {
          continue
        }
        if { [$sbox isVia] } {
          if { ![has_top_metal2 $sbox] } {
            continue
          }
          if { $other != $net } {
            utl::error FLW 932 "$name joint would pass within TopMetal2 spacing of a [$other getName] via."
          }
          if { [$sbox xMin] < [$ring xMax] && [$sbox xMax] > [$ring xMin] } {
            lappend taken [list [expr { [$sbox yMin] - $spacing }] [expr { [$sbox yMax] + $spacing }]]
          }
          continue
        }
        if { [$sbox getTechLayer] != $top_metal2 } {
          continue
        }
        if { $other != $net } {
          utl::error FLW 932 "$name joint would pass within TopMetal2 spacing of a [$other getName] shape."
        }
        if { [$sbox getWireShapeType] == "RING" && [$sbox yMin] < $y2 && [$sbox yMax] > $y1 } {
          set meets_ring 1
        }

        # Gap to a shape of the same net
        set left [expr { max($x1, [$sbox xMin]) }]
        set right [expr { min($x2, [$sbox xMax]) }]
        set bottom [expr { max($y1, [$sbox yMin]) }]
        set top [expr { min($y2, [$sbox yMax]) }]
        if { $left < $right && $bottom > $top } {
          lappend boxes [list $left $top $right $bottom]
        } elseif { $bottom < $top && $left > $right } {
          lappend boxes [list $right $bottom $left $top]
        } elseif { $left >= $right && $bottom >= $top && ($left > $right || $bottom > $top) } {
          utl::error FLW 933 "$name joint would leave a corner gap under TopMetal2 spacing."
        }
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach joint_box $boxes {
    odb::dbSBox_create $swire $top_metal2 {*}$joint_box STRIPE
  }

  lassign [free_stretch $y1 $y2 $taken] via_low via_high
  set via_width [expr { $via_high - $via_low }]
  set cuts [expr { [cuts_across $ring_width] * [cuts_across $via_width] }]
  if { $cuts >= $min_joint_cuts } {
    set x [expr { ([$ring xMin] + [$ring xMax]) / 2 }]
    odb::dbSBox_create $swire [joint_via $via_width] $x [expr { ($via_low + $via_high) / 2 }] STRIPE
  } elseif { $meets_ring } {
    set cuts 0
  } else {
    utl::error FLW 931 "No room for a TopVia2 array on the ring under the $name joint."
  }
  set joined "$cuts TopVia2 cuts on the ring"
  if { $cuts == 0 } {
    set joined "no room for cuts, joined to the ring's TopMetal2 side"
  }
  puts [format "Carried the %s joint over its ring at x %.2f to %.2f, y %.2f to %.2f: %s." $name \
    [expr { $x1 / double($dbu) }] [expr { $x2 / double($dbu) }] \
    [expr { $y1 / double($dbu) }] [expr { $y2 / double($dbu) }] $joined]
}

# VDD JOINTS
# pdngen joins the VDD ring to the VSS pads' vdd rail only: the VDD pad's own
# TopMetal2 pin lies over its rail and blocks the joint.  Each VDD pad therefore
# gets a TopMetal2 joint from the ring onto that pin, with a TopVia2 array on the
# ring.  9 um carries 50 mA at the derated limit against 13.9 mA, and 20 cuts 70 mA.  A joint keeps
# clear of other nets' TopMetal2 and of the ring's own TopVia2 arrays, whose cuts it would otherwise
# overlap (TV2.a and TV2.b in run 05), and narrows to no less than 4 um (10 cuts) where it must.
set swire [odb::dbSWire_create $vdd ROUTED]
set joints 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "sg13g2_IOPadVdd" } {
    continue
  }
  set box [$inst getBBox]
  set side [expr { [$box xMin] >= [$core xMax] ? "east" : "west" }]
  set ring [dict get $rings "VDD $side"]

  # The pin's core-side TopMetal2 shape, as depth from the pad's core edge and span along the row
  set pin ""
  foreach mpin [[$master findMTerm vdd] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [[$shape getTechLayer] getName] == "TopMetal2" && ($pin == "" || [$shape yMin] > [$pin yMin]) } {
        set pin $shape
      }
    }
  }
  set near [expr { [$master getHeight] - [$pin yMax] }]
  set far [expr { [$master getHeight] - [$pin yMin] }]
  if { $side == "east" } {
    set x1 [$ring xMin]
    set x2 [expr { [$box xMin] + $far }]
  } else {
    set x1 [expr { [$box xMax] - $far }]
    set x2 [$ring xMax]
  }

  # Widest free stretch of the pin along the row, clear of the VSS joints
  set low [expr { [$box yMin] + [$pin xMin] }]
  set high [expr { [$box yMin] + [$pin xMax] }]
  set taken {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach other [$net getSWires] {
      foreach sbox [$other getWires] {
        if { [$sbox xMin] >= $x2 || [$sbox xMax] <= $x1 || [$sbox yMin] >= $high || [$sbox yMax] <= $low } {
          continue
        }
        if { $net != $vdd && ![$sbox isVia] && [$sbox getTechLayer] == $top_metal2 } {
          lappend taken [list [expr { [$sbox yMin] - $spacing }] [expr { [$sbox yMax] + $spacing }]]
        } elseif { $net == $vdd && [$sbox isVia] && [$sbox xMin] < [$ring xMax] && [$sbox xMax] > [$ring xMin] } {
          set cut_via [$sbox getBlockVia]
          if { $cut_via == "NULL" } {
            set cut_via [$sbox getTechVia]
          }
          if { [$cut_via getTopLayer] == $top_metal2 } {
            lappend taken [list [expr { [$sbox yMin] - $spacing }] [expr { [$sbox yMax] + $spacing }]]
          }
        }
      }
    }
  }
  lassign [free_stretch $low $high $taken] best_low best_high
  set width [expr { min($joint_width, $best_high - $best_low) }]
  if { $width < $min_joint_width } {
    utl::error FLW 930 "No room for a VDD joint on [$inst getName]."
  }
  set y [expr { ($best_low + $best_high) / 2 }]
  set y1 [expr { $y - $width / 2 }]
  odb::dbSBox_create $swire $top_metal2 $x1 $y1 $x2 [expr { $y1 + $width }] STRIPE
  odb::dbSBox_create $swire [joint_via $width] [expr { ([$ring xMin] + [$ring xMax]) / 2 }] $y STRIPE
  incr joints
}
puts "Joined $joints VDD pads to the ring on TopMetal2."

source [file join [file dirname [info script]] check_supplies.tcl]
