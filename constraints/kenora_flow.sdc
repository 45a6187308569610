# The flow reads a copy of this file from its results folder, so the shared file is found from the original.
if {[info exists ::env(KENORA_SDC)]} {
  set constraints_dir [file dirname [file normalize $::env(KENORA_SDC)]]
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}
source [file join $constraints_dir kenora_functional.sdc]

set scan_period 50.0

# SCAN CLOCK
# test_mode and scan_en are left free here, and the scan clock runs beside core_clk, so that repair sees shift
# and capture paths between the trees together with the functional ones.
create_clock -name scan_clk -period $scan_period -add [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# With test_mode free, core_clk would reach the line trees through the test clock muxes and time line logic at
# the core period. It is stopped there, and only the scan clock passes into those trees.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
  [get_pins {u_core/u_clock_reset/u_line_clk_mux/u_cell/A1 u_core/u_clock_reset/u_mic_clk_mux/u_cell/A1
             u_core/u_clock_reset/u_tdm_bclk_mux/u_cell/A1}]

# The scan clock and the functional clocks share the core_clk pad and the test clock muxes, and never run
# together.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk line_clk tdm_bclk mic_clk b_clk_out tdm_bclk_out pdm_clk_out*}]

# RESET BYPASS
# Each domain reset passes a test mux ahead of its synchronizer and the synchronizer's bypass mux after it. The
# first takes its functional input only when test_mode is low and the second its bypass input only when it is
# high, so no path runs through both. With test_mode free such a path would carry the line clock monitor's flops
# to every line register.
set reset_sources [get_pins {u_core/u_clock_reset/u_core_reset_test/u_cell/A0
                             u_core/u_clock_reset/u_line_reset_test/u_cell/A0
                             u_core/u_clock_reset/u_lock_reset_test/u_cell/A0}]
set reset_bypasses [get_pins {u_core/u_clock_reset/u_core_reset_sync_rst/u_bypass/u_cell/A1
                              u_core/u_clock_reset/u_line_reset_sync/u_bypass/u_cell/A1
                              u_core/u_clock_reset/u_lock_reset_sync/u_bypass/u_cell/A1}]
set_false_path -through $reset_sources -through $reset_bypasses

# TESTER
# The scan ports and the functional ports are also timed against the scan clock, a quarter period from its edge.
set scan_inputs [get_ports {rst_n test_mode scan_en bist_en a_clk a_rx b_rx pdm_data[*] tdm_din[*]}]
set scan_outputs [get_ports {a_tx a_tx_en b_tx b_tx_en tdm_dout[*] tdm_fsync line_lock bist_done bist_fail}]
set_input_delay -clock scan_clk -max [expr {0.25 * $scan_period}] -add_delay $scan_inputs
set_input_delay -clock scan_clk -min 0.0 -add_delay $scan_inputs
set_output_delay -clock scan_clk -max [expr {0.25 * $scan_period}] -add_delay $scan_outputs
set_output_delay -clock scan_clk -min 0.0 -add_delay $scan_outputs

# SCAN DATA
# A flop's scan input is selected only while scan_en is high, and then only the scan clock runs. Paths into it
# from the functional clocks get the same bound as in the func and bist constraints, one core period without a
# hold check, so that repair neither skips nor over-serves them; the scan clock still times them in full.
set functional_clocks [get_clocks {core_clk line_clk tdm_bclk mic_clk b_clk_out tdm_bclk_out pdm_clk_out*}]
set_max_delay -ignore_clock_latency 7.5 -from $functional_clocks -to [get_pins -hierarchical */SCD]
set_false_path -hold -from $functional_clocks -to [get_pins -hierarchical */SCD]

# The chain heads' scan inputs from pdm_data and the lockup latches' outputs are selected only in shift, which
# the scan clock times. From the functional clocks the pads' 70 ns input delay and the latches' borrowed time
# would count against the bound above, so those paths are false. The latches exist once the chains are
# stitched.
set_false_path -from [get_clocks pdm_clk_out*] -to [get_pins -hierarchical */SCD]
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if { [llength $lockup_outputs] > 0 } {
  set_false_path -from $functional_clocks -through $lockup_outputs
}

# SCAN OUTPUTS
# The chain ends reach the output pads through the test muxes' scan inputs, which pass only in test mode,
# where the scan clock times them.
set_false_path -from $functional_clocks -through [get_pins {u_core/gen_scan_out[*].u_scan_out/u_cell/A1}]

# DIVIDED FORWARDED CLOCKS
# With both corners loaded, the divided clocks' latency mixes the corners, and hold against tdm_bclk_out and
# pdm_clk_out reads several ns short (tdm_dout[1] at -6.9 ns in run 04, +0.2 ns at the fast corner alone).
# Hold repair then stalls on those ports. Sign-off times them one corner at a time, so the flow leaves their
# hold checks out.
# The same holds for b_clk_out, forwarded from the line clock: run 09's hold repair on the global routes stalled
# for 200 iterations on b_tx at -2.84 ns, which sign-off met at every corner. Its input b_rx keeps its hold
# check in the flow.
set_false_path -hold -to [get_clocks {tdm_bclk_out pdm_clk_out* b_clk_out}]
set_false_path -hold -from [get_clocks {tdm_bclk_out pdm_clk_out*}]
