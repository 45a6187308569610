# MEMORY BIST MODE
# BIST runs with bist_en held high from reset, and the test inputs held inactive.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] kenora_functional.sdc]

# SCAN DATA
# scan_en is held low here, so no flop's scan input passes data. The scan flops' Liberty has no test-cell view
# through which case analysis could see that, so the links between clock trees show up as crossings, which
# only the scan clock ever shifts. They are bounded like every other crossing, with one core period and no
# hold check.
set_max_delay -ignore_clock_latency 7.5 -to [get_pins -hierarchical */SCD]
set_false_path -hold -to [get_pins -hierarchical */SCD]

# The chain heads take pdm_data[7:0], whose input delay of 70 ns alone exceeds that bound, and the lockup
# latches feed only scan inputs, with borrowed time that the bound would count. With scan_en low none of these
# scan inputs is ever selected, so the paths are false.
set_false_path -from [get_ports {pdm_data[*]}] -to [get_pins -hierarchical */SCD]
set_false_path -through [get_pins scan_lockup_*/Q]
