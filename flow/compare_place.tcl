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
