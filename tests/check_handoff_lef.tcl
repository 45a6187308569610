# Usage: CHECK_LEF=<abstract> CHECK_ODB=<final database> openroad -no_splash -exit tests/check_handoff_lef.tcl

set handoff_view lef
source [file join [file dirname [info script]] handoff_common.tcl]
need_files {CHECK_LEF CHECK_ODB TECH_LEF}

# ABSTRACT IN A FRESH DATABASE
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend masters $master
  }
}

# FINAL DATABASE
set final [odb::dbDatabase_create]
odb::read_db $final $::env(CHECK_ODB)
set block [[$final getChip] getBlock]
set die [$block getDieArea]

set errors {}
if { [llength $masters] != 1 } {
  lappend errors "the abstract holds [llength $masters] macros, expected one"
}
set macro [[ord::get_db] findMaster [$block getName]]
if { $macro == "NULL" } {
  fail_unchecked "no macro [$block getName] in $::env(CHECK_LEF) ([llength $masters] macros)"
}
set size_um [list [ord::dbu_to_microns [$macro getWidth]] [ord::dbu_to_microns [$macro getHeight]]]
set die_um [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
if { [$die xMin] != 0 || [$die yMin] != 0 || [$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy] } {
  lappend errors "macro size $size_um um, die $die_um um from ([$die xMin], [$die yMin])"
}

# PINS AGAINST BLOCK TERMINALS
# Every block terminal is a pin of the same direction and use, with every one of its shapes.
proc rects { mterm } {
  set result {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend result [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $result
}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$macro findMTerm $name]
  if { $mterm == "NULL" } {
    lappend errors "no pin $name"
    continue
  }
  incr pins
  if { [$mterm getIoType] != [$bterm getIoType] || [$mterm getSigType] != [$bterm getSigType] } {
    lappend errors "pin $name is [$mterm getIoType] [$mterm getSigType], terminal [$bterm getIoType] [$bterm getSigType]"
  }
  set shapes [rects $mterm]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [lsearch -exact $shapes $shape] < 0 } {
        lappend errors "pin $name lacks the terminal shape $shape"
      }
    }
  }
}
if { [llength [$macro getMTerms]] != [llength [$block getBTerms]] } {
  lappend errors "[llength [$macro getMTerms]] pins against [llength [$block getBTerms]] block terminals"
}

# BOND PADS
# Each bond pad of the chip must be a pin shape of the port or supply that it carries.
set pads 0
set pad_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "COVER_BUMP" && ![string match bondpad* [$master getName]] } {
    continue
  }
  dict incr pad_masters [$master getName]
  incr pads
  set box [$inst getBBox]
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
    }
  }
  if { $net == "NULL" } {
    lappend errors "bond pad [$inst getName] is on no net"
    continue
  }
  set found 0
  foreach bterm [$net getBTerms] {
    set mterm [$macro findMTerm [$bterm getName]]
    if { $mterm == "NULL" } {
      continue
    }
    foreach shape [rects $mterm] {
      if { [lrange $shape 1 end] == [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
        set found 1
      }
    }
  }
  if { !$found } {
    lappend errors "bond pad [$inst getName] on [$net getName] is no pin shape of the abstract"
  }
}
if { $pads == 0 } {
  lappend errors "the final database has no bond pad"
}

foreach error [lrange $errors 0 19] {
  puts "  $error"
}
set summary "macro [$macro getName] $size_um um (die $die_um um), $pins of [llength [$block getBTerms]] terminals as pins, $pads bond pads ($pad_masters)"
if { [llength $errors] > 0 } {
  puts "HANDOFF lef FAIL: [llength $errors] errors; $summary"
  exit 1
}
puts "HANDOFF lef PASS: $summary"
