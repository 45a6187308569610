# MODES

[[mode]]
name = "func"
sdc = ["constraints/kenora_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kenora_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kenora_bist.sdc"]

# CORNERS
# The I/O pads have their own Liberty at each corner, at 3.3 V on the pad side.

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
# Every view comes from the PDK's SRAM library, as in the flow. Two of the types are missing from the flow's
# platform, and its copy of the 256x48 Liberty gives the data outputs a capacitance limit of 6.4e-14 pF.
# The kit has no fast view at -40 C, so the -55 C view stands in.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# PADS
# The board's 5 pF lies beyond the output pads' own capacitance limit, though inside their delay tables.

[[timing.macro_pin]]
name = ["u_pad_bist_done/u_cell/pad", "u_pad_bist_fail/u_cell/pad", "u_pad_line_lock/u_cell/pad",
        "u_pad_tdm_bclk/u_cell/pad", "u_pad_tdm_fsync/u_cell/pad", "u_pad_tdm_dout_0/u_cell/pad",
        "u_pad_tdm_dout_1/u_cell/pad", "u_pad_a_tx/u_cell/pad", "u_pad_a_tx_en/u_cell/pad",
        "u_pad_b_clk/u_cell/pad", "u_pad_b_tx/u_cell/pad", "u_pad_b_tx_en/u_cell/pad",
        "u_pad_pdm_clk_0/u_cell/pad", "u_pad_pdm_clk_1/u_cell/pad", "u_pad_pdm_clk_2/u_cell/pad",
        "u_pad_pdm_clk_3/u_cell/pad"]
reason = "the board load of 5 pF exceeds the pad's Liberty limit of 2.1 pF and lies within its delay tables up to 15 pF"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops replace plain ones before the power grid, and the chains are stitched after global placement through the pdm_data pads and the test muxes that the RTL already has. With scan_en and test_mode low, every flop takes its functional input and every output its functional value"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another on the same edge. Each holds the last bit of the first tree while the clock pin of that bit's flop is high, so that skew between the trees cannot cost a bit in shift. With scan_en low they feed only unselected scan inputs"

# POWER

[power]
mode = "func"
# Power is taken over the columns' first busy period in the workload's peak window (figures burst_start_ns and
# burst_end_ns, inside peak_start_ns to peak_end_ns), because static IR and current density need the peak and
# the grid settles in nanoseconds, far within the 5.9 us burst. The four-frame average would hide the burst.
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# Each rail is fed only at its core supply pads, on the TopMetal2 joint where it enters the pad (frozen
# outline, 2,541 um die).
sources.VDD = [["TopMetal2", 2240.25, 880.34], ["TopMetal2", 2240.25, 1104.59], ["TopMetal2", 2240.25, 1357.24],
               ["TopMetal2", 300.75, 521.19], ["TopMetal2", 300.75, 1104.59], ["TopMetal2", 300.75, 1821.14]]
sources.VSS = [["TopMetal2", 2231.00, 979.65], ["TopMetal2", 2231.00, 1217.65], ["TopMetal2", 2231.00, 1455.65],
               ["TopMetal2", 310.00, 385.65], ["TopMetal2", 310.00, 1336.65], ["TopMetal2", 310.00, 1930.65]]

# CROSSINGS
# core_clk against the line clock family (line_clk, tdm_bclk, mic_clk). Registers that cross are reset by the
# power-on resets only, so a domain reset never moves a Gray code.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset pad is asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.line_lost", "u_core.u_clock_reset.line_gap"]
modes = ["func", "bist"]
reason = "the line clock monitor runs on core_clk and asserts the line and lock resets at once, which are released through line-clock reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_line_port.a_index_gray", "u_core.u_core_engine.write_index_gray"]
reason = "superframe indices cross in Gray code, one bit changing a superframe, into a two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cic_fifo.u_fifo.write_gray", "u_core.u_cic_fifo.u_fifo.read_gray",
        "u_core.u_tdm_tx_fifo.u_fifo.write_gray", "u_core.u_tdm_tx_fifo.u_fifo.read_gray",
        "u_core.u_tdm_rx_fifo.u_fifo.write_gray", "u_core.u_tdm_rx_fifo.u_fifo.read_gray",
        "u_core.u_cic_fifo.u_fifo.write_binary[4]", "u_core.u_tdm_tx_fifo.u_fifo.write_binary[4]",
        "u_core.u_tdm_rx_fifo.u_fifo.write_binary[4]", "u_core.u_cic_fifo.u_fifo.read_binary[4]",
        "u_core.u_tdm_tx_fifo.u_fifo.read_binary[4]", "u_core.u_tdm_rx_fifo.u_fifo.read_binary[4]"]
reason = "asynchronous FIFO pointers cross in Gray code into a two-flop synchronizer a bit; synthesis merges the top Gray bit with the equal top binary bit, which then crosses in its place, on the write side and, since release 1.2, on the read side too"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.port_a_idle"]
reason = "the line side's flag that port A is idle, a slow level set one line edge after bist_en_line rises and cleared one edge after it falls; the core BIST start waits for its synchronized copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.heartbeat"]
reason = "the line clock heartbeat toggles every line cycle and is sampled by the core clock monitor through a synchronizer; only its movement is used"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*table_request", "u_core.*table_acknowledge"]
reason = "request and acknowledge levels of the four-phase slot table handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*core_reset_toggle", "u_core.*mac_cycles_toggle"]
reason = "toggles that mark a core reset command and a new mac_cycles value, detected by edge after a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_core_reset_sync_rst.*", "u_core.*core_running", "u_core.u_mbist_core.done", "u_core.u_mbist_core.fail"]
reason = "slow status levels (core in reset, core running, core BIST done and fail) into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cic_fifo.u_fifo.storage*", "u_core.u_tdm_tx_fifo.u_fifo.storage*", "u_core.u_tdm_rx_fifo.u_fifo.storage*"]
reason = "FIFO words are read only behind the synchronized write pointer, after they were written"

[[crossing]]
scheme = "qualified"
from = ["u_core.*table_entry"]
reason = "the slot table entry is loaded with the request and held until the acknowledge returns, and the core takes it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.*mac_cycles"]
reason = "mac_cycles changes together with its toggle, at most once a frame, and the line side takes it when the synchronized toggle moves"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
reason = "the BIST enable pad is asynchronous, rises and falls in traffic, and reaches only the first stages of a two-flop synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "static input, set before reset is released and held for the whole test; every mode holds it by case analysis"

# COVERAGE
# Code that no input reaches in simulation.

[[coverage.exclude]]
module = "superframe_lock"
text = ["default: begin"]
reason = "the lock state has three codes and no transition leads to the fourth, so the default arm of its case is never taken"

[[coverage.exclude]]
module = "slot_core_engine"
text = ["default: begin"]
reason = "the frame step state has five codes and no transition leads to the other three, so the default arm of its case is never taken"

# EXTRA BENCH

[[extra_bench]]
top = "kenora_extra_tb"
files = ["tests/kenora_extra_tb.sv"]
plusargs = ["+test=insert_resume", "+test=scan_clocks", "+test=mac_cycles_reset", "+test=bist_catchup",
            "+test=b_enable_switch"]
