# MACRO PLACEMENT
# Macros are found by master and instance name, so that a third MAC column or a
# renamed wrapper level still lands in its band.  Top rows have their pins facing
# down (R0) and bottom rows are mirrored with their pins facing up (MX), so each
# pair of rows faces a band: 100 um of pin registers between the slot buffers, and
# 250 um between a column's rows, which holds the whole column.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr { [$core xMin] / double($dbu) }]
set core_lly [expr { [$core yMin] / double($dbu) }]
set core_urx [expr { [$core xMax] / double($dbu) }]
set core_ury [expr { [$core yMax] / double($dbu) }]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set band $::env(PIN_BAND)
set column_band $::env(COLUMN_BAND)

# Macro origins go on the Metal2 track pitch in x and the Metal1 pitch in y.
proc snap_down { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc put_macro { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# FIND MACROS
set separator {[./]}
set column_pattern "gen_column\\\\?\\\[(\\d+)\\\\?\\\]${separator}u_column${separator}"
set slots [dict create]
set columns [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [string match RM_IHPSG13_2P_256x32_* $master]
       && [regexp "u_slot_(dn|up)${separator}u_macro\$" $name -> direction] } {
    dict set slots $direction $inst
  } elseif { [string match RM_IHPSG13_1P_256x48_* $master]
             && [regexp "${column_pattern}u_(hist0|hist1)${separator}u_macro\$" $name -> column role] } {
    dict set columns $column $role $inst
  } elseif { [string match RM_IHPSG13_1P_256x32_* $master]
             && [regexp "${column_pattern}u_(coef)${separator}u_macro\$" $name -> column role] } {
    dict set columns $column $role $inst
  } else {
    utl::error FLW 910 "Macro $name ($master) has no place in the floorplan."
  }
}

if { [dict size $slots] != 2 } {
  utl::error FLW 911 "Expected the two slot buffers, found [dict keys $slots]."
}
set column_count [dict size $columns]
dict for {column roles} $columns {
  if { [lsort [dict keys $roles]] != {coef hist0 hist1} } {
    utl::error FLW 912 "Column $column has [dict keys $roles], expected hist0, hist1 and coef."
  }
}

# COLUMN BAND
# Flush with the east core edge and stacked up from the keep-out, column 0 on top.
# Top row: hist0 then coef, east end flush.  Bottom row: hist1, east end flush.
# The column's logic lies between the rows and west of hist1. With 100 um between
# the rows the placer put the multipliers beyond the rows, and their nets detoured
# around the macros by up to four times their length (run 06).
set row_height [lindex [macro_size [dict get $columns 0 hist0]] 1]
set column_height [expr { 2 * $row_height + $column_band }]
set stack_base [expr { $core_lly + $::env(KEEPOUT_SIZE) + $halo }]

dict for {column roles} $columns {
  set level [expr { $column_count - 1 - $column }]
  set base [expr { $stack_base + $level * ($column_height + $channel) }]

  set hist1 [dict get $roles hist1]
  lassign [macro_size $hist1] width height
  put_macro $hist1 [snap_down [expr { $core_urx - $width }] 0.48] [snap_up $base 0.42] MX

  set top_y [snap_up [expr { $base + $row_height + $column_band }] 0.42]
  set coef [dict get $roles coef]
  lassign [macro_size $coef] width height
  set coef_x [snap_down [expr { $core_urx - $width }] 0.48]
  put_macro $coef $coef_x $top_y R0

  set hist0 [dict get $roles hist0]
  lassign [macro_size $hist0] width height
  put_macro $hist0 [snap_down [expr { $coef_x - $channel - $width }] 0.48] $top_y R0
}

# SLOT BAND
# North centre: the downstream buffer flush with the north edge, pins down, and
# the upstream buffer mirrored below it across the band.
set slot_dn [dict get $slots dn]
set slot_up [dict get $slots up]
lassign [macro_size $slot_dn] width height
set slot_x [snap_down [expr { ($core_llx + $core_urx - $width) / 2.0 }] 0.48]
set slot_dn_y [snap_down [expr { $core_ury - $height }] 0.42]
put_macro $slot_dn $slot_x $slot_dn_y R0
put_macro $slot_up $slot_x [snap_down [expr { $slot_dn_y - $band - $height }] 0.42] MX

# CHANNEL MOUTHS
# Where two macros face each other across a narrow channel, the channel itself has
# no rows (halos), and a soft blockage just beyond each open end keeps the placer
# from piling logic where the channel's wires come out.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
}

set reach [expr { round(($halo + $channel) * $dbu) }]
set halo_dbu [expr { round($halo * $dbu) }]
set limit [expr { round((2 * $halo + $channel) * $dbu) }]
set mouths {}
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    # b east of a
    set gap [expr { [$box_b xMin] - [$box_a xMax] }]
    set low [expr { max([$box_a yMin], [$box_b yMin]) }]
    set high [expr { min([$box_a yMax], [$box_b yMax]) }]
    if { $gap > 0 && $gap <= $limit && $high > $low } {
      lappend mouths [list [$box_a xMax] [expr { $low - $reach }] [$box_b xMin] [expr { $low - $halo_dbu }]]
      lappend mouths [list [$box_a xMax] [expr { $high + $halo_dbu }] [$box_b xMin] [expr { $high + $reach }]]
    }
    # b north of a
    set gap [expr { [$box_b yMin] - [$box_a yMax] }]
    set low [expr { max([$box_a xMin], [$box_b xMin]) }]
    set high [expr { min([$box_a xMax], [$box_b xMax]) }]
    if { $gap > 0 && $gap <= $limit && $high > $low } {
      lappend mouths [list [expr { $low - $reach }] [$box_a yMax] [expr { $low - $halo_dbu }] [$box_b yMin]]
      lappend mouths [list [expr { $high + $halo_dbu }] [$box_a yMax] [expr { $high + $reach }] [$box_b yMin]]
    }
  }
}

set mouth_count 0
foreach mouth $mouths {
  lassign $mouth x1 y1 x2 y2
  set x1 [expr { max($x1, [$core xMin]) }]
  set y1 [expr { max($y1, [$core yMin]) }]
  set x2 [expr { min($x2, [$core xMax]) }]
  set y2 [expr { min($y2, [$core yMax]) }]
  if { $x2 <= $x1 || $y2 <= $y1 } {
    continue
  }
  # A mouth that runs into another macro's halo is not open.
  set open 1
  foreach inst $macros {
    set box [$inst getBBox]
    if { $x1 < [$box xMax] + $halo_dbu && $x2 > [$box xMin] - $halo_dbu
         && $y1 < [$box yMax] + $halo_dbu && $y2 > [$box yMin] - $halo_dbu } {
      set open 0
    }
  }
  if { $open } {
    [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
    incr mouth_count
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Macro %-55s %-34s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr { [$box xMin] / double($dbu) - $core_llx }] [expr { [$box yMin] / double($dbu) - $core_lly }]]
}
puts "Placed [llength $macros] macros in $column_count columns, $mouth_count soft blockages at channel mouths."
