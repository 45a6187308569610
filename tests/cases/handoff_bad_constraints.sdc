create_clock -name core_clk -period 7.5188 [get_ports {core_clk}]
create_clock -name line_clk -period 20.3451 [get_ports {a_clock}]
set_input_delay 9.0000 -clock [get_clocks {line_clk}] -max [get_ports {a_rx}]
set_false_path -to [get_pins {u_core/u_framer_a/missing_register/D}]
