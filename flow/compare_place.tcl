# BIST COMPARE REGISTERS BESIDE THEIR GATES (PRE_DETAIL_PLACE_TCL)
# Each BIST stage (rtl/mbist_port.sv) registers a macro's read compare in 4-bit groups, group_mismatch. That path
# starts with the macro's read, 5.6 ns of the 7.52 ns core clock period at the slow corner, so the last compare
# gate and the register's D pin have about 1.9 ns between them and the setup time. Global placement sees the
# D side as one two-pin net and the Q side as three pins (the OR into the port's mismatch flag and the scan
# chain), and pulls the register towards the Q side: on run 19's placement, u_slot_dn's group_mismatch[3] sat
# 170 um from its compare gate, a sg13g2_a221oi_1 that drove 39 fF through 0.79 ns with a 0.83 ns slew, and
# run 18 missed setup there by 0.047 ns at sign-off. The Q side has a whole cycle.
# Each compare register is therefore put on its D driver's place before detailed placement, which legalizes it
# to the nearest free site. A run with no compare register to move stops here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set far 0.0
foreach inst [$block getInsts] {
  if { ![string match "*/group_mismatch*" [$inst getName]] } {
    continue
  }
  set d [$inst findITerm D]
  if { $d == "NULL" } {
    error "compare_place: [$inst getName] has no D pin"
  }
  set net [$d getNet]
  if { $net == "NULL" } {
    error "compare_place: [$inst getName] has an open D pin"
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    error "compare_place: the D net of [$inst getName] has no driver"
  }
  set gate [$driver getInst]
  lassign [$inst getLocation] x y
  lassign [$gate getLocation] gx gy
  set distance [expr { (abs($gx - $x) + abs($gy - $y)) / double($dbu) }]
  set far [expr { max($far, $distance) }]
  $inst setLocation $gx $gy
  $inst setPlacementStatus PLACED
  incr moved
}
if { $moved == 0 } {
  error "compare_place: no BIST compare register (*/group_mismatch*) in the netlist"
}
puts [format "compare_place: %d BIST compare registers put on their compare gates, the farthest %.1f um away" \
  $moved $far]

# TDM WORD REGISTERS BESIDE THE SLOT BUFFERS
# The core engine's TDM word register (rtl/slot_core_engine.sv, tdm_tx_data) takes a slot buffer's port B read
# data through a 2:1 mux and an AND, after 5.6 ns of macro read. Global placement pulls the register and its
# two gates west towards the TDM FIFO, while the read data pins of the high bits sit at the east end of both
# macros: on run 30's global routes the mux drove 700 um of wire and the path missed setup by 1.83 ns before
# repair. Each register and the single-fanout gates of its D cone therefore go to the centre of the macro pins
# that the cone reads; the Q side has a whole cycle into the FIFO.
set word_registers 0
set word_far 0.0
foreach inst [$block getInsts] {
  if { ![regexp {/u_core_engine/tdm_tx_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] || $bit > 31 } {
    continue
  }
  set cone {}
  set pins {}
  set frontier [list [[$inst findITerm D] getNet]]
  for { set level 0 } { $level < 3 && [llength $frontier] > 0 } { incr level } {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set cell [$driver getInst]
      if { [[$cell getMaster] isBlock] } {
        lappend pins $driver
        continue
      }
      if { [llength [$net getITerms]] != 2 } {
        continue
      }
      lappend cone $cell
      foreach input [$cell getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  if { [llength $pins] == 0 } {
    error "compare_place: the D cone of [$inst getName] reads no macro pin within three cells"
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { $sum_x / [llength $pins] }]
  set y [expr { $sum_y / [llength $pins] }]
  lassign [$inst getLocation] old_x old_y
  set word_far [expr { max($word_far, (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)) }]
  foreach cell [concat [list $inst] $cone] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr word_registers
}
if { $word_registers != 32 } {
  error "compare_place: $word_registers TDM word registers (*/u_core_engine/tdm_tx_data\[0-31\]) found, not 32"
}
puts [format "compare_place: %d TDM word registers and their D cones put beside their slot buffer pins, the\
  farthest %.1f um away" $word_registers $word_far]
