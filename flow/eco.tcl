# ECO ON THE ROUTED DATABASE
# Reads the routed chip (6_1_fill.odb, the routed database with its fill cells) with its extracted parasitics,
# and repairs what the global-route estimates left in run 08:
#   - slew, capacitance and fanout (52 slew and 30 capacitance pins over at sign-off);
#   - setup and recovery, by sizing and buffering (setup -1.09 ns; shift recovery -0.53 ns on the reset pad's
#     path, whose slowest stages are a sg13g2_buf_1 and a delay cell driving 276 fF and 92 fF);
#   - hold at the fast corner (-0.013 ns on one SRAM data pin).
# Cells that the edits leave as they were keep their place, and unedited nets keep their global routes; the
# global router routes the edited nets again incrementally. The detailed router then routes every signal net
# along those guides (see below why not only the edited ones). The result is written back as 6_1_fill.odb, from
# which the flow's final report and GDS follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The forwarded clock b_clk_out mixes the corners' latency when both are loaded, as tdm_bclk_out and
# pdm_clk_out do, and hold repair would stall on b_tx. The flow's constraints leave it out as well; this line
# serves routed databases from before that.
set_false_path -hold -to [get_clocks b_clk_out]

# Each corner reads its own parasitics, capacitance scaled as sign-off's (flow/eco_extract.tcl). Until run 16
# both corners read the nominal extraction, and a margin of 0.4 ns stood in for the difference; run 16 still
# missed by 0.321 ns where the ECO read +0.040 ns. What remains between this view and sign-off's is the new
# routing of the edited nets (below): run 16's repair ended at +0.223 ns and its new routes read +0.040 ns.
# Setup was repaired with that margin, 0.2 ns, until run 20, whose ECO ended at +0.204 ns in its own view and
# whose sign-off read -0.036 ns on column 0's accumulator[38]. Its repair had upsized that path's last gate, a
# sg13g2_nor4_1, and read +0.209 ns; after legalization and the new routes that gate drove 30 fF instead of 21
# (setup time 0.467 ns instead of 0.426) and the launching register's output net 149 fF instead of 118, which
# no edit had touched: the new routes of unedited nets cost that path 0.245 ns. Setup is repaired to 0.3 ns.
set eco_setup_margin 0.3

# Hold is repaired to 0.1 ns, twice the flow's margin, because the ECO routes every signal net again. On run 17
# that moved the fast corner's hold slack by up to -0.101 ns (-0.055 ns among endpoints under 0.1 ns before it),
# and an SRAM data pin left at +0.055 ns ended at -0.0002 ns.
set eco_hold_margin 0.1

source [file join [file dirname [info script]] eco_procs.tcl]

eco_parasitics before

# Hold is repaired only where the fast corner alone reads less than KENORA_ECO_HOLD_REACH of slack
# (flow/eco_hold_view.tcl). Any other hold miss in this two-corner session comes from the divided clocks'
# mixed latency: on run 16's routed database the fast corner alone read +2.280 ns on
# u_pdm_capture/falling_bits[4] RESET_B where this session read -0.355 ns, and the repair stalled there and
# inserted nothing. Those endpoints are false for hold in this session only; sign-off times each corner alone.
# They are chosen ahead of the edits, within the same reach here, since the timer stops on an assertion when
# asked for paths after repair_timing has changed the netlist.
set near [dict create]
set file [open $::env(RESULTS_DIR)/6_0_eco_hold_ends.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set near [lindex $line 0] [lindex $line 1]
}
close $file
set mixed_only {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(KENORA_ECO_HOLD_REACH) \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if { ![dict exists $near [get_full_name $pin]] } {
    lappend mixed_only $pin
  }
}
if { $mixed_only != {} } {
  set_false_path -hold -to $mixed_only
}
puts "eco: [llength $mixed_only] endpoints within the reach here and not at the fast corner alone are false for hold"

# REROUTE ALLOWANCE AT THE SLOT BUFFERS' PORT A
# The ECO routes every signal net again, clock nets included (below), and the line side's two trees share only
# the line clock's multiplexer: the slot buffers' port A is clocked from the register tree (b_clk_core_regs) and
# its commands and data are launched from the other (b_clk_core). In run 36 the fast corner's hold at those pins
# moved by up to -0.203 ns between the ECO's input and its result, where over 99% of endpoints moved by less than
# 0.1 ns: the stage from clkbuf_2_2_0_b_clk_core (a 2.2 mm branch) to clkbuf_leaf_3_b_clk_core took 0.333 ns
# before the new routes and 0.172 ns after them, so the launch came 0.147 ns earlier, and the capture came
# 0.042 ns later. Sign-off then read -0.049 ns at u_slot_up A_BIST_REN, and 14 pins under 0. The repair here
# asks those pins for KENORA_ECO_SLOT_HOLD_ALLOWANCE ns of hold beyond the margin: the clocks' hold uncertainty
# (0.05 ns, constraints/kenora_functional.sdc) at the two clock pins of each slot buffer's port A is raised by it.
# Their setup slack is about 19.9 ns.
set slot_allowance $::env(KENORA_ECO_SLOT_HOLD_ALLOWANCE)
foreach macro {u_core/u_slot_up/u_macro u_core/u_slot_dn/u_macro} {
  set_clock_uncertainty -hold [expr { 0.05 + $slot_allowance }] [get_pins "$macro/A_CLK $macro/A_BIST_CLK"]
}
puts "eco: hold at the slot buffers' port A repaired with $slot_allowance ns of reroute allowance"

# EDITS
# Fill cells leave the rows first, so that new and resized cells find room; they come back at the end.
remove_fillers
lassign [eco_snapshot $block] cells_before nets_before
global_route -start_incremental

# OUTPUTS AGAINST THE FORWARDED CLOCKS
# This session leaves hold towards b_clk_out and tdm_bclk_out out (above), and the fast corner alone times it
# (flow/eco_hold_view.tcl). An output under the margin there gets delay cells at its pad's input, since
# repair_timing here cannot see it: run 36's sign-off read b_tx at -0.012 ns against b_clk_out, +0.002 ns before
# the ECO, and no stage had repaired it.
eco_output_hold $near $eco_hold_margin $eco_setup_margin

eco_repair_design $block

repair_timing -setup -setup_margin $eco_setup_margin -verbose

repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Cells that the edits left as they were are locked, so that legalization moves only new and resized cells.
eco_legalize $block $cells_before

# Hold buffers come after the slew repair and are left where legalization puts them, and run 36's sign-off read
# slew and capacitance over the limits on three nets that they and the legalization made
# (u_line_port/dn_data_in[31], 424.2 fF, with a hold buffer 420 um from its register; wire16018, carried
# 39.9 um, 339.2 fF). Slew, capacitance and fanout are repaired once more on the legal placement.
eco_repair_design $block
eco_legalize $block $cells_before

# Nets that are new, lost or gained a pin, or touch a cell that moved, resized or turned get new global routes.
eco_edited_nets $block $cells_before $nets_before eco

# The detailed router does not take the kept wires back cleanly. Run 11 took out only the edited nets' wires:
# the router converged to 0 markers, but sign-off's routing check read 344 open nets among the kept ones (clock
# leaf nets among them) and 165 markers. With the extraction in the same session (run 10a) it had stopped
# with DRT-1010 on an untouched net. Run 10, which routed every signal net again along the kept guides, had no
# open net. So every signal wire goes, and the global router renews the guides of the edited nets.
set wires 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco: $wires signal wires taken out"
global_connect

# Release 1.2's 594 hold buffers left the incremental guides with overflow (run 32, GRT-0232). The guides are
# kept as they are, and the detailed router, whose markers sign-off counts, resolves the overflow.
global_route -end_incremental -allow_congestion

set route_args [eco_route_args $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
detailed_route {*}$route_args
# Run 10 left one net at an antenna ratio of 210 against 200 after three rounds; the rounds now aim 10% under
# the limit, and up to five are run. The repair routes its diodes' nets again incrementally and, unless told to
# allow congestion as the global route above was, marks the guides congested, and the detailed router then
# refuses them: on run 32's routed database the ECO's detailed route reached 0 markers, and the antenna round
# after it stopped on DRT-0352.
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 5 } {
  repair_antennas -ratio_margin 10 -allow_congestion
  detailed_route {*}$route_args
  incr antenna_rounds
}
# A net that the diodes leave over the ratio gets a larger gate at its flagged pin (flow/eco_procs.tcl): in run
# 36 five rounds left wire15908/A (a sg13g2_buf_4) at a Metal2 ratio of 216.23, its five diodes within 20 um of
# the pin, on a Metal2 run of 316 um beside two macros with no row to split it; a sg13g2_buf_8 there passes. The
# resized cells are legalized and their nets routed again, as a diode round routes its nets.
set resize_rounds 0
while { [check_antennas] && $resize_rounds < 2 } {
  lassign [eco_snapshot $block] cells_round nets_round
  global_route -start_incremental
  set resized [eco_antenna_resize $block $::env(REPORTS_DIR)/6_0_eco_antennas_left_$resize_rounds.log]
  if { $resized > 0 } {
    eco_legalize $block $cells_round 1 5
    set wires 0
    foreach name [eco_edited_nets $block $cells_round $nets_round eco_antenna_resize] {
      set net [$block findNet $name]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr wires
      }
    }
    puts "eco: $wires wires taken out around the resized cells"
    global_connect
  }
  global_route -end_incremental -allow_congestion
  if { $resized == 0 } {
    break
  }
  detailed_route {*}$route_args
  if { [check_antennas] } {
    repair_antennas -ratio_margin 10 -allow_congestion
    detailed_route {*}$route_args
  }
  incr resize_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 950 "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
# global_connect passes over dont_touch cells; flow/post_cts.tcl connects its read data buffers before it makes
# them so (runs 14 and 15, built before that, left their 196 supply pins on no net). Any pin left so stops here.
source [file join [file dirname [info script]] check_supplies.tcl]
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
