# MEND OF THE ECO: ROUTING
# Reads the mended placement (6_1_mend_hold.odb) and the nets that the mend's sessions edited
# (6_1_mend_nets.txt), which the global router routes again along new guides; every other net keeps its guides.
# With KENORA_MEND_REROUTE = all (flow/eco_mend.mk) every signal wire goes and the detailed router routes every
# net along its guides, as the ECO does; with edited, only the edited nets' wires go and the other nets keep the
# ECO's wires. Antenna rounds follow as in the ECO, and the result is written as 6_1_mend_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_mend_hold.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/6_1_mend_nets.txt]
set names [lsort -unique [split [string trim [read $file]] \n]]
close $file

# Wires taken out: the edited nets' alone, or with KENORA_MEND_REROUTE = all every signal net's, as the ECO does.
set all [expr { [info exists ::env(KENORA_MEND_REROUTE)] && $::env(KENORA_MEND_REROUTE) == "all" }]
set wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  if { $all || [lsearch -sorted -exact $names [$net getName]] >= 0 } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco_mend_route: $wires signal wires taken out"

# Reconnecting an edited net's pins marks it for the incremental global route. A net that the mend's earlier
# sessions made has no guides, and the incremental router passed over the 40 such nets of run 37's first mend
# (their pins reconnected, the detailed router left them unrouted): such a net is made again in this session,
# under its name and with its pins.
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if { $net != "NULL" } {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}
global_route -start_incremental
set nets 0
set made 0
set gone 0
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    incr gone
    continue
  }
  if { [llength [$net getGuides]] == 0 } {
    set iterms [$net getITerms]
    if { [llength [$net getBTerms]] > 0 } {
      utl::error FLW 966 "eco_mend_route: new net $name has a port"
    }
    foreach iterm $iterms {
      reconnect $iterm NULL
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    foreach iterm $iterms {
      reconnect $iterm $net
    }
    incr made
  } else {
    foreach iterm [$net getITerms] {
      reconnect $iterm $net
    }
  }
  incr nets
}
puts "eco_mend_route: $nets edited nets routed again, $made of them made again; $gone listed nets no longer exist"
global_connect
global_route -end_incremental -allow_congestion

set route_args [eco_route_args $::env(REPORTS_DIR)/6_0_mend_drc.rpt]
detailed_route {*}$route_args

# Antenna rounds as in the ECO (flow/eco.tcl), on the nets that these routes made; flow/eco_mend_finish.tcl
# follows with larger gates where the diodes leave a net over the ratio.
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 2 } {
  repair_antennas -ratio_margin 10 -allow_congestion
  detailed_route {*}$route_args
  incr antenna_rounds
}
if { ![design_is_routed -verbose] } {
  utl::error FLW 964 "The ECO's mend left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_mend_route.odb
