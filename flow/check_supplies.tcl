# Stops with an error where any cell's supply pin is on no net, or where a core supply pad has no joint of its
# own onto its ring. Sourced by flow/pad_joints.tcl after the grid is built and by flow/eco.tcl before it writes
# the database; run alone, it reads the database named by CHECK_ODB.
if { [info exists ::env(CHECK_ODB)] } {
  read_db $::env(CHECK_ODB)
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 951 "$unconnected supply pins are on no net."
}
puts "supplies: every supply pin is on a net"

# PAD JOINTS
# Each core supply pad must reach its own net's TopMetal1 ring through a TopMetal2 joint of its own: a band
# of TopMetal2 at least 9 um wide from its core-side pin over the ring, with at least 20 TopVia2 cuts on the
# ring, and as many on the pin where the pin is on TopMetal1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set min_joint_width [expr { round(9.0 * $dbu) }]
set min_joint_cuts 20

# Each supply net's TopMetal2 boxes, TopVia2 cuts and ring segments outside the core
set metal2 [dict create VDD {} VSS {}]
set cuts [dict create VDD {} VSS {}]
set rings [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via == "NULL" } {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach cut [$via getBoxes] {
          if { [$cut getTechLayer] != "NULL" && [[$cut getTechLayer] getName] == "TopVia2" } {
            dict lappend cuts $net_name [list [expr { $x + [$cut xMin] }] [expr { $y + [$cut yMin] }] \
              [expr { $x + [$cut xMax] }] [expr { $y + [$cut yMax] }]]
          }
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if { $layer == "TopMetal2" } {
        dict lappend metal2 $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif { $layer == "TopMetal1" } {
        set side [expr { [$sbox xMax] <= [$core xMin] ? "west" : ([$sbox xMin] >= [$core xMax] ? "east" : "") }]
        set key "$net_name $side"
        if { $side != "" && (![dict exists $rings $key] || [$sbox getDY] > [lindex [dict get $rings $key] 4]) } {
          dict set rings $key [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getDY]]
        }
      }
    }
  }
}

proc cuts_inside { cuts x1 y1 x2 y2 } {
  set count 0
  foreach cut $cuts {
    lassign $cut cx1 cy1 cx2 cy2
    if { $cx1 >= $x1 && $cx2 <= $x2 && $cy1 >= $y1 && $cy2 <= $y2 } {
      incr count
    }
  }
  return $count
}

set pad_count [dict create sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0]
set unjoined 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![dict exists $pad_count [$master getName]] } {
    continue
  }
  dict incr pad_count [$master getName]
  set net_name [expr { [$master getName] == "sg13g2_IOPadVdd" ? "VDD" : "VSS" }]
  set box [$inst getBBox]
  set side [expr { [$box xMax] <= [$core xMin] ? "west" : ([$box xMin] >= [$core xMax] ? "east" : "") }]
  if { $side == "" } {
    puts "FAIL: core supply pad [$inst getName] is on neither the east nor the west side"
    incr unjoined
    continue
  }
  if { ![dict exists $rings "$net_name $side"] } {
    puts "FAIL: no $net_name ring on the $side side for [$inst getName]"
    incr unjoined
    continue
  }
  lassign [dict get $rings "$net_name $side"] ring_x1 ring_y1 ring_x2 ring_y2

  # The pin nearest the core, on TopMetal2 where that lies over the TopMetal1 rail. Pad cells stand with
  # their core edge at the top of the master, so depth from that edge is the master's height less y.
  set mterm [$master findMTerm [string tolower $net_name]]
  set pin ""
  set pin_layer ""
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if { [lsearch -exact {TopMetal1 TopMetal2} $layer] >= 0 && ($pin == "" || [$shape yMax] > [$pin yMax]) } {
        set pin $shape
        set pin_layer $layer
      }
    }
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [[$shape getTechLayer] getName] == "TopMetal2"
           && [$shape yMax] > [$pin yMin] && [$shape yMin] < [$pin yMax] } {
        set pin $shape
        set pin_layer TopMetal2
      }
    }
  }
  set height [$master getHeight]
  if { $side == "west" } {
    set pin_x1 [expr { [$box xMax] - $height + [$pin yMin] }]
    set pin_x2 [expr { [$box xMax] - $height + [$pin yMax] }]
    set x1 $pin_x1
    set x2 $ring_x2
  } else {
    set pin_x1 [expr { [$box xMin] + $height - [$pin yMax] }]
    set pin_x2 [expr { [$box xMin] + $height - [$pin yMin] }]
    set x1 $ring_x1
    set x2 $pin_x2
  }
  set y1 [expr { max([$box yMin], [$box yMin] + [$pin xMin]) }]
  set y2 [expr { min([$box yMax], [$box yMin] + [$pin xMax]) }]

  # Bands of y over which the net's TopMetal2 covers x1..x2 without a break
  set shapes {}
  foreach shape [dict get $metal2 $net_name] {
    lassign $shape sx1 sy1 sx2 sy2
    if { $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1 } {
      lappend shapes $shape
    }
  }
  set edges [list $y1 $y2]
  foreach shape $shapes {
    lappend edges [expr { max([lindex $shape 1], $y1) }] [expr { min([lindex $shape 3], $y2) }]
  }
  set edges [lsort -integer -unique $edges]
  set bands {}
  for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
    set low [lindex $edges $i]
    set high [lindex $edges [expr { $i + 1 }]]
    set spans {}
    foreach shape $shapes {
      lassign $shape sx1 sy1 sx2 sy2
      if { $sy1 <= $low && $sy2 >= $high } {
        lappend spans [list $sx1 $sx2]
      }
    }
    set reach $x1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx1 sx2
      if { $sx1 <= $reach } {
        set reach [expr { max($reach, $sx2) }]
      }
    }
    if { $reach >= $x2 } {
      if { [llength $bands] > 0 && [lindex $bands end 1] == $low } {
        lset bands end 1 $high
      } else {
        lappend bands [list $low $high]
      }
    }
  }
  set band {0 0}
  foreach candidate $bands {
    if { [lindex $candidate 1] - [lindex $candidate 0] > [lindex $band 1] - [lindex $band 0] } {
      set band $candidate
    }
  }
  lassign $band band_low band_high

  set ring_cuts [cuts_inside [dict get $cuts $net_name] $ring_x1 $band_low $ring_x2 $band_high]
  set pin_cuts [cuts_inside [dict get $cuts $net_name] $pin_x1 $band_low $pin_x2 $band_high]
  set report [format "%s %s %s: joint %.2f um at y %.2f to %.2f, %d TopVia2 cuts on the ring" [$inst getName] \
    $net_name $side [expr { ($band_high - $band_low) / double($dbu) }] [expr { $band_low / double($dbu) }] \
    [expr { $band_high / double($dbu) }] $ring_cuts]
  if { $pin_layer == "TopMetal1" } {
    append report ", $pin_cuts on the pad's TopMetal1 rail"
  }
  if { $band_high == $band_low } {
    puts "FAIL: [$inst getName] has no TopMetal2 joint of its own from its $net_name pin over the $net_name ring"
    incr unjoined
  } elseif { $band_high - $band_low < $min_joint_width || $ring_cuts < $min_joint_cuts
             || ($pin_layer == "TopMetal1" && $pin_cuts < $min_joint_cuts) } {
    puts "FAIL: $report"
    incr unjoined
  } else {
    puts "joint: $report"
  }
}
dict for {master count} $pad_count {
  if { $count != 6 } {
    puts "FAIL: $count $master pads, expected 6"
    incr unjoined
  }
}
if { $unjoined > 0 } {
  utl::error FLW 952 "$unjoined core supply pads lack their own joint onto their ring (9 um, 20 TopVia2 cuts)."
}
puts "supplies: every core supply pad has its own joint onto its ring"
