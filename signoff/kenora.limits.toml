# Kenora-ABN chip, one flat level

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times peak workload power, static drop being linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS, FUNCTIONAL AND BIST

[[timing.clock]]
name = ["core_clk*"]
modes = ["func", "bist"]
period_ns = 7.5188             # 133 MHz
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name = ["line_clk*"]
modes = ["func", "bist"]
period_ns = 20.3451            # 49.152 MHz
uncertainty_ns = [0.05, 0.6104]

[[timing.clock]]
name = ["tdm_bclk*"]
modes = ["func", "bist"]
period_ns = 81.3802            # 12.288 MHz, line clock divided by 4, and its forwarded copy
uncertainty_ns = [0.05, 2.4414]

[[timing.clock]]
name = ["mic_clk*"]
modes = ["func", "bist"]
period_ns = 325.5208           # 3.072 MHz, line clock divided by 16
uncertainty_ns = [0.05, 9.7656]

[[timing.clock]]
name = ["b_clk*"]
modes = ["func", "bist"]
period_ns = 20.3451            # line clock forwarded to the B transceiver
uncertainty_ns = [0.05, 0.6104]

[[timing.clock]]
name = ["pdm_clk_out*"]
modes = ["func", "bist"]
period_ns = 325.5208           # microphone clock forwarded on four pads
uncertainty_ns = [0.05, 9.7656]

# CLOCKS, SCAN SHIFT

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0               # 20 MHz
uncertainty_ns = [0.05, 1.5]

# PORTS, FUNCTIONAL AND BIST

[[timing.port]]
name = ["a_rx", "b_rx"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["a_tx", "a_tx_en", "b_tx", "b_tx_en"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["pdm_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 70.0]
both_edges = true

[[timing.port]]
name = ["tdm_din*"]
modes = ["func", "bist"]
input_ns = [0.0, 35.0]

[[timing.port]]
name = ["tdm_dout*", "tdm_fsync"]
modes = ["func", "bist"]
output_ns = [0.0, 30.0]

[[timing.port]]
name = ["bist_done", "bist_fail", "line_lock"]
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

# PORTS, SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# BOARD

[[timing.port]]
name = ["*"]
driver = "sg13g2_IOPadOut16mA"
load_ff = 5000

# THROUGHPUT

[[goal]]
figure = "bench_mac_cycles"    # busiest column's core cycles a frame; 1,024 taps plus one eighth
max = 1152

[[goal]]
figure = "bench_max_pass_latency_cycles"
max = 5

# OUTLINE
# Fixed at RTL freeze by 52% utilization of the core area that the macros, their halos and the keep-out
# leave: a 1,780 um core in a 2,541 x 2,541 um die.

[[goal]]
figure = "die_area_um2"
max = 6456681
