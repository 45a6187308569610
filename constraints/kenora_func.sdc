# FUNCTIONAL MODE
# Test and BIST inputs are static in functional operation and are held at their inactive values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] kenora_functional.sdc]

# SCAN DATA
# scan_en is held low here, so no flop's scan input passes data. The scan flops' Liberty has no test-cell view
# through which case analysis could see that, so the links between clock trees show up as crossings, which
# only the scan clock ever shifts. They are bounded like every other crossing, with one core period and no
# hold check.
set_max_delay -ignore_clock_latency 7.5 -to [get_pins -hierarchical */SCD]
set_false_path -hold -to [get_pins -hierarchical */SCD]

# The chain heads take pdm_data[7:0], whose input delay of 70 ns alone exceeds that bound. Those lines change
# once every half period of their microphone clock (eight line periods), which bounds their paths instead.
set_max_delay -ignore_clock_latency [expr {8 * $line_period}] -from [get_ports {pdm_data[*]}] \
  -to [get_pins -hierarchical */SCD]

# A lockup latch passes the last bit of one clock tree's chain segment to the next tree's scan input. With
# scan_en low that bit reaches no functional flop, so the path into the latch is false. The latch's output
# then launches from its own clock, without borrowed time, and keeps the bound above.
set_false_path -to [get_pins scan_lockup_*/D]
