set core_period 7.5188
set line_period 20.3451
set crossing_bound 7.5
set divider_pins u_core/u_divider

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2256 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LINE CLOCK AND ITS DIVIDED CLOCKS
create_clock -name line_clk -period $line_period [get_ports a_clk]
set_clock_uncertainty -setup 0.6104 [get_clocks line_clk]
set_clock_uncertainty -hold 0.05 [get_clocks line_clk]

# TDM bit clock, taken at the buffer after its divider flop
create_generated_clock -name tdm_bclk -source [get_ports a_clk] -divide_by 4 \
  [get_pins $divider_pins/u_bclk_buffer/u_cell/X]
set_clock_uncertainty -setup 2.4414 [get_clocks tdm_bclk]
set_clock_uncertainty -hold 0.05 [get_clocks tdm_bclk]

# Microphone clock, taken at the buffer after its divider flop
create_generated_clock -name mic_clk -source [get_ports a_clk] -divide_by 16 \
  [get_pins $divider_pins/u_mic_buffer/u_cell/X]
set_clock_uncertainty -setup 9.7656 [get_clocks mic_clk]
set_clock_uncertainty -hold 0.05 [get_clocks mic_clk]

# FORWARDED CLOCKS
create_generated_clock -name b_clk_out -source [get_ports a_clk] -master_clock line_clk -divide_by 1 \
  [get_ports b_clk]
set_clock_uncertainty -setup 0.6104 [get_clocks b_clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks b_clk_out]

create_generated_clock -name tdm_bclk_out -source [get_pins $divider_pins/u_bclk_buffer/u_cell/X] \
  -master_clock tdm_bclk -divide_by 1 [get_ports tdm_bclk]
set_clock_uncertainty -setup 2.4414 [get_clocks tdm_bclk_out]
set_clock_uncertainty -hold 0.05 [get_clocks tdm_bclk_out]

foreach index {0 1 2 3} {
  create_generated_clock -name pdm_clk_out$index -source [get_pins $divider_pins/u_mic_buffer/u_cell/X] \
    -master_clock mic_clk -divide_by 1 [get_ports "pdm_clk\[$index\]"]
  set_clock_uncertainty -setup 9.7656 [get_clocks pdm_clk_out$index]
  set_clock_uncertainty -hold 0.05 [get_clocks pdm_clk_out$index]
}

# After the tree is built the flow reads this file again, and the new clocks must stay propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 5.0 [all_outputs]

# LINE A
set_input_delay -clock line_clk -max 9.0 [get_ports a_rx]
set_input_delay -clock line_clk -min 0.0 [get_ports a_rx]
set_output_delay -clock line_clk -max 8.0 [get_ports {a_tx a_tx_en}]
set_output_delay -clock line_clk -min 0.0 [get_ports {a_tx a_tx_en}]

# LINE B
set_input_delay -clock b_clk_out -max 9.0 [get_ports b_rx]
set_input_delay -clock b_clk_out -min 0.0 [get_ports b_rx]
set_output_delay -clock b_clk_out -max 8.0 [get_ports {b_tx b_tx_en}]
set_output_delay -clock b_clk_out -min 0.0 [get_ports {b_tx b_tx_en}]

# TDM
set_input_delay -clock tdm_bclk_out -max 35.0 [get_ports {tdm_din[*]}]
set_input_delay -clock tdm_bclk_out -min 0.0 [get_ports {tdm_din[*]}]
set_output_delay -clock tdm_bclk_out -max 30.0 [get_ports {tdm_dout[*] tdm_fsync}]
set_output_delay -clock tdm_bclk_out -min 0.0 [get_ports {tdm_dout[*] tdm_fsync}]

# MICROPHONES
# Each PDM line carries one microphone after each edge of its pdm_clk pad, which drives lines 2j and 2j + 1.
foreach index {0 1 2 3} {
  set lines [get_ports [list "pdm_data\[[expr {2 * $index}]\]" "pdm_data\[[expr {2 * $index + 1}]\]"]]
  set_input_delay -clock pdm_clk_out$index -max 70.0 $lines
  set_input_delay -clock pdm_clk_out$index -min 0.0 $lines
  set_input_delay -clock pdm_clk_out$index -clock_fall -max 70.0 -add_delay $lines
  set_input_delay -clock pdm_clk_out$index -clock_fall -min 0.0 -add_delay $lines
}

# STATUS
set_output_delay -clock line_clk -max [expr {0.5 * $line_period}] [get_ports {bist_done bist_fail line_lock}]
set_output_delay -clock line_clk -min 0.0 [get_ports {bist_done bist_fail line_lock}]

# CROSSINGS
# core_clk and the line clock family are asynchronous. Every path between them ends in a synchronizer, carries
# a Gray-coded index or pointer, or is data held still under a synchronized handshake, so its delay is bounded by
# one core period without clock latency and its hold check is dropped.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks line_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks line_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks tdm_bclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tdm_bclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks line_clk]
set_false_path -hold -from [get_clocks line_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tdm_bclk]
set_false_path -hold -from [get_clocks tdm_bclk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESET
# rst_n is asserted asynchronously and released through a reset synchronizer in each domain, so it has no
# clock and its hold check is dropped. Its release only has to reach every first stage within one line
# period, which also leaves room for the delay that shift-mode hold needs on the same pad.
set_max_delay -ignore_clock_latency $line_period -from [get_ports rst_n] -to [get_clocks {core_clk line_clk}]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {core_clk line_clk}]

# BIST ENABLE
# bist_en is asynchronous and reaches only a two-flop synchronizer in each domain, so it has no clock and its
# hold check is dropped. One line period bounds its path to both first stages.
set_max_delay -ignore_clock_latency $line_period -from [get_ports bist_en] -to [get_clocks {core_clk line_clk}]
set_false_path -hold -from [get_ports bist_en] -to [get_clocks {core_clk line_clk}]
