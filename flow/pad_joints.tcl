# VDD PAD JOINTS
# pdngen joins the VDD ring to the VSS pads' vdd rail only: the VDD pad's own
# TopMetal2 pin lies over its rail and blocks the joint.  Each VDD pad therefore
# gets a TopMetal2 joint from the ring onto that pin, with a TopVia2 array on the
# ring.  9 um carries 50 mA at the derated limit against 13.9 mA, and 20 cuts 70 mA.  A joint keeps
# clear of other nets' TopMetal2 and of the ring's own TopVia2 arrays, whose cuts it would otherwise
# overlap (TV2.a and TV2.b in run 05), and narrows to no less than 4 um (10 cuts) where it must.
global_connect

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vdd [$block findNet VDD]
set top_metal2 [$tech findLayer TopMetal2]
set joint_width [expr { round(9.0 * $dbu) }]
set min_joint_width [expr { round(4.0 * $dbu) }]
set spacing [expr { round(2.0 * $dbu) }]

# Ring segments: the longest VDD TopMetal1 shape on each side outside the core
set rings [dict create]
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "TopMetal1" } {
      continue
    }
    set side [expr { [$sbox xMin] >= [$core xMax] ? "east" : ([$sbox xMax] <= [$core xMin] ? "west" : "") }]
    if { $side != "" && (![dict exists $rings $side] || [$sbox getDY] > [[dict get $rings $side] getDY]) } {
      dict set rings $side $sbox
    }
  }
}

set ring_width [[dict get $rings east] getDX]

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
  $params setNumCutCols [expr { int(($::ring_width - 1.0 * $dbu + 1.06 * $dbu) / (1.96 * $dbu)) }]
  $params setNumCutRows [expr { int(($width - 1.0 * $dbu + 1.06 * $dbu) / (1.96 * $dbu)) }]
  $via setViaParams $params
  return $via
}
set ::ring_width $ring_width

set swire [odb::dbSWire_create $vdd ROUTED]
set joints 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "sg13g2_IOPadVdd" } {
    continue
  }
  set box [$inst getBBox]
  set side [expr { [$box xMin] >= [$core xMax] ? "east" : "west" }]
  set ring [dict get $rings $side]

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
