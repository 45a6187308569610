# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# WIDTHS
# Budget: 0.35 of each layer's LEF DC limit at 1.25 times peak current.  At 40 mW
# and 1.2 V a rail carries 33.3 mA, 41.7 mA with the margin.
#   ring: the whole rail may pass one ring segment, 41.7 / 5.25 mA/um = 7.9 um of
#     TopMetal1 and 41.7 / 5.6 = 7.4 um of TopMetal2, so 10 um
#   pad joints: one pad may take a third of its rail (twice its even share),
#     13.9 mA, so 2.5 um of TopMetal2 and 4 TopVia2 cuts; the joints are 9 to 20 um
#     with 20 cuts or more
#   straps: a strap at 75.6 um feeds 75.6 / 1550 of the core, 2.0 mA, and three
#     times that where the columns draw, 6.1 mA, so 1.2 um of TopMetal1; 2.2 um is
#     kept for drop, and 6 um by the east pads and around the keep-out
#   rails: a followpin rail takes the current of the cells up to half a TopMetal1
#     pitch from its via stack.  At the columns' busy period (91.9 mW) trial t14 read
#     1.068 of the limit on Metal1 beside a stack with TopMetal1 at 75.6 um, so over
#     the logic TopMetal1 runs at 50.4 um, as it does by the east pads
#   SRAM straps: a macro takes about 1.3 mA a rail, 1.9 um of Metal5 and 10 Via4
#     cuts in all, spread over four 3 um straps a rail
set ring_width 10.0
set strap_width 2.2
set wide_strap_width 6.0
set strap_pitch 75.6
set rail_strap_pitch 50.4
set wide_strap_pitch 50.4
set sram_strap_width 3.0
set sram_strap_pitch 30.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
set core_height [expr { ([$core yMax] - [$core yMin]) / double($dbu) }]
set keepout $::env(KEEPOUT_SIZE)

# Supply only enters at the VDD and VSS pads.  pdngen joins the ring to every pad
# on the net, so the other pads' core supply pins are taken off the nets while the
# grid is built, and flow/pad_joints.tcl connects them again.  The pad ring's own
# rails join them by abutment.
set lifted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isPad] || [lsearch -exact {sg13g2_IOPadVdd sg13g2_IOPadVss} [$master getName]] >= 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {vdd vss} [[$iterm getMTerm] getName]] >= 0 && [$iterm getNet] != "NULL" } {
      $iterm disconnect
      lappend lifted $iterm
    }
  }
}

# CORE GRID
define_pdn_grid -name {core_grid} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core_grid} -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring

# TopMetal1 runs at the rails' pitch up to the keep-out's west edge, then wide to the east edge.
set wide_start [expr { $core_width - $keepout - $wide_strap_pitch / 2.0 }]
set strap_count [expr { int(($wide_start - 13.6 - $rail_strap_pitch / 2.0) / $rail_strap_pitch) + 1 }]
set wide_count [expr { int(($core_width - $wide_start - $wide_strap_width) / $wide_strap_pitch) + 1 }]
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width $strap_width -pitch $rail_strap_pitch \
  -offset 13.6 -number_of_straps $strap_count -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width $wide_strap_width -pitch $wide_strap_pitch \
  -offset $wide_start -number_of_straps $wide_count -extend_to_core_ring

# TopMetal2 is wide from the keep-out's north edge over the height of the east
# supply pads and the columns, normal above.
set wide_top [expr { $keepout + 800.0 }]
set wide_count [expr { int(($wide_top - $keepout - 10.0) / $wide_strap_pitch) + 1 }]
set strap_start [expr { $keepout + 10.0 + $wide_count * $wide_strap_pitch }]
set strap_count [expr { int(($core_height - $strap_start - $strap_width) / $strap_pitch) + 1 }]
set low_count [expr { int(($keepout - 13.6) / $strap_pitch) }]
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width $strap_width -pitch $strap_pitch \
  -offset 13.6 -number_of_straps $low_count -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width $wide_strap_width -pitch $wide_strap_pitch \
  -offset [expr { $keepout + 10.0 }] -number_of_straps $wide_count -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width $strap_width -pitch $strap_pitch \
  -offset $strap_start -number_of_straps $strap_count -extend_to_core_ring

add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core_grid} -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' supply pins run upright on Metal4 (VDD!, VDDARRAY!, VSS!); Metal5
# straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name {sram_grid} -macro -voltage_domains {CORE} -grid_over_boundary \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid {sram_grid} -layer {Metal5} -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset 8.0
add_pdn_connect -grid {sram_grid} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_grid} -layers {Metal5 TopMetal1}

puts "[llength $lifted] pad supply pins are off their nets until the grid is built."
