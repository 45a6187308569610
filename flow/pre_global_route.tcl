# LAYER CAPACITY
# Pin access crowds Metal2, and the detailed router spends most of its time there, so the global router
# leaves it the largest reserve. Metal4 and Metal5 carry the long wires and the clock trunks. These are
# set here rather than at the floorplan, so that placement still sees the floorplan's even 0.3.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CORNER RC
# Global-route repair judges each corner with its own capacitance, as the ECO does.
source [file join [file dirname [info script]] corner_rc.tcl]

# SETUP MARGIN
# The global-route repair (repair_timing_helper in the flow's global_route.tcl) repairs setup to
# KENORA_GRT_SETUP_MARGIN ns rather than to zero. In run 20 it ended at +0.003 ns, and on the routed layout,
# before the ECO, u_core_engine/tdm_tx_data[17] read -0.115 ns and column 0's accumulator[38] -0.017 ns: the
# detailed routes cost some paths more than 0.1 ns against the global routes' estimate.
set ::env(SETUP_SLACK_MARGIN) $::env(KENORA_GRT_SETUP_MARGIN)
puts "pre_global_route: setup repaired to $::env(SETUP_SLACK_MARGIN) ns"

# SETUP ONLY
# This session loads both corners, and the divided and test clocks' latency mixes them, so it shows hold misses
# that sign-off, one corner at a time, never sees. Run 35's hold repair here stalled for about 1,300 iterations
# and kept 2 buffers; run 36's stalled at -1.167 ns on a scan input and legalized the chip every few iterations.
# Hold is repaired at the tree stage and in the ECO stage, each with the fast corner alone deciding what counts,
# so the repair here is held to setup.
rename ::repair_timing_helper ::repair_timing_both_helper
proc ::repair_timing_helper { args } {
  ::repair_timing_both_helper -setup {*}$args
}
