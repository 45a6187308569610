# FUNCTIONAL MODE
# The test inputs are static in functional operation and are held at their inactive values. bist_en is left
# free, since it can rise and fall in traffic.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kenora_functional.sdc]

# SCAN DATA
# scan_en is held low here, so no flop's scan input passes data. The scan flops' Liberty has no test-cell view
# through which case analysis could see that, so the links between clock trees show up as crossings, which
# only the scan clock ever shifts. Every such link passes a lockup latch, and is bounded like every other
# crossing, with one core period and no hold check. Links inside one tree are timed as they are. The chain
# heads take pdm_data[7:0] against the forwarded microphone clocks, whose lines change once every half
# microphone period (eight line periods), which bounds those paths instead.
set scan_data [get_pins -hierarchical */SCD]
set lockup_outputs [get_pins scan_lockup_*/Q]
set_max_delay -ignore_clock_latency 7.5 -through $lockup_outputs -to $scan_data
set_false_path -hold -through $lockup_outputs -to $scan_data
set_max_delay -ignore_clock_latency [expr {8 * $line_period}] -from [get_clocks pdm_clk_out*] -to $scan_data
set_false_path -hold -from [get_clocks pdm_clk_out*] -to $scan_data

# A lockup latch passes the last bit of one clock tree's chain segment to the next tree's scan input. With
# scan_en low that bit reaches no functional flop, so the path into the latch is false. The latch's output
# then launches from its own clock, without borrowed time, and keeps the bound above.
set_false_path -to [get_pins scan_lockup_*/D]
