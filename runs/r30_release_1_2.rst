Runs 30 to 32: release 1.2, clock gating from synthesis
=======================================================

Release 1.2 is release 1.1's function built again from synthesis with the clock gates of the specification
(Clock gating), the BIST logic gated off outside BIST and the CIC's state kept per microphone, on release
1.0's outline, pad ring, macro placement, keep-out and power grid. Its changes come from the rows of run 29's
power analysis (``r29_power_analysis.rst``). Run 33, run 32's routed database finished without the ECO
stage, is its layout.

**Power in the peak window: 58.05 mW** (sign-off's ``power_mw``, typical corner, ``func``), against release
1.1's 93.77 mW and the goal of 75.0 mW: 38% less. Its sign-off command printed::

  SIGNOFF FAIL kenora (not signed off): 25 passed; failed: crossings, slack, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Release 1.2 is **not signed off**. Setup misses by 0.509 ns on the TDM word register, hold by 0.060 ns and
output hold by 0.090 ns at the fast corner, and 21 items of the electrical check are over (at worst 9 slew, 6
capacitance and 11 fanout pins), because run 33 has no ECO stage (below); the crossings check failed on three
FIFO pointer bits that a configuration entry now names (passed on the same database, 19 of 19). Everything
else passed: DRC, LVS, antenna, clock pin slew, IR drop, gate-level runs, equivalence, the own checks and
every hand-off view.

Run 30: the slot buffer channel overflows
-----------------------------------------

``make signoff`` at ``f7d3545``, the first build of the gated RTL. Placement, the tree stage and the first
global route passed: 52,991 cells at 52.4% of the free area after the trees (floorplan check passed), setup
+0.069 ns and hold +0.050 ns at the tree stage, 9,972 scan flops in 8 chains with 4 lockup latches. The trees
held 174 gates and 1,311 trunk nets on double width and double spacing, against release 1.0's 567, and the
global route's demand rose from 436,836 to 501,112 (27 extra iterations against 7). Its repair read the TDM
word register's path from the slot buffers at -1.832 ns and left it at -1.118 ns::

    final |  1 |  66 |  15 |  0 |  36 | +0.0% |  -1.118 |  0.0 |  -15.5 |  48 | u_core/u_core_engine/tdm_tx_data\[31\]$_DFF_PN0_/D

and after the hold repair the incremental route stopped::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

with 178 overflowing cells between x 914 and 1,498 um and y 1,886 and 2,038 um, the channel between the two slot
buffers, whose clock nets were mostly new gated clocks (design review, G1). The router went on stripping the
trunk rule from clock nets (GRT-0273, 45 nets) and was stopped. The review also found the trunk rule on 22
enable nets (G2). ``2861f15`` doubles the trunks in width alone and leaves the gates' enable pins out of the
trunk search.

Run 31: the word registers moved into the channel
--------------------------------------------------

``d82fc30`` put each TDM word register and the gates of its D cone at the centre of the slot buffer read pins
that it takes, before detailed placement: at placement with ideal clocks the path went from +0.067 to +0.856 ns.
Run 31 (placement at ``d82fc30``, the trees and routes at ``2861f15``) placed them there, and its first global
route did not converge: 1,266 overflowing cells after 5 extra iterations, 454 after 20, most of them at x 900 to
1,500 um and y 1,900 to 2,000 um, and after 30 iterations it began another round. The 96 cells and their wires
had gone into the same channel. We stopped it after 36 minutes and withdrew the move (``0ed79b3``).

Run 32: release 1.2
-------------------

``make signoff`` at ``0ed79b3``, with run 30's placement (the same inputs) and the trees and routes of
``2861f15``. The trees hold 1,289 trunk nets on double width. The first global route passed in 61 s with 9
extra iterations and no overflow, and no trunk lost its rule. Its repair took setup from -0.707 ns (the TDM
transmit FIFO's storage gates) to +0.028 ns on 148 endpoints, short of its 0.1 ns margin on the TDM word
register, and hold to +0.050 ns with 8 buffers; the incremental route after it had no overflow (total wire
4,361,083 um against release 1.0's 4,167,151). Detailed routing and its antenna repair ended with 0 markers.

The ECO stage (``flow/eco.tcl``) then read setup at -0.504 ns on 30 endpoints and hold on 821, repaired setup
to -0.334 ns on the TDM word register (RSZ-0062) and hold to +0.100 ns with 594 buffers, took out every signal
wire and stopped on the incremental global route::

  [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

``28a2d18`` lets that route keep guides with overflow for the detailed router, which sign-off's routing check
judges. It was started on run 32's routed database and stopped, because it could not end before this
release's hand-off (below).

Run 33: run 32's routes without the ECO stage
---------------------------------------------

Run 32's build was copied and finished with the flow's own targets on it: fill cells, the final report, the
GDS, the seal ring and fill, the hand-off views, then the sign-off command and the project's own checks as
``make signoff`` runs them (``--record``), with the checkout at ``28a2d18`` (the sign-off command and the own
checks from 01:45 to 02:03). ``make`` itself would have synthesized the design again, because ``8c75f56``
rewrote one enable of the sequencer for Icarus (below). This is release 1.2's layout, without the ECO stage's
slew, setup and hold repair on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 28)
     - release 1.2 (run 33)
   * - power in the peak window
     - 93.77 mW
     - 58.05 mW (goal at most 75.0: met)
   * - clock network, registers, combinational, macros, pads (sign-off)
     - 26.85, 36.55, 10.27, 12.62, 7.48 mW
     - 11.79, 13.81, 12.37, 12.61, 7.48 mW
   * - setup, slow corner, ``func`` and ``bist``
     - +0.221 ns
     - -0.509 ns (5 endpoints), ``u_slot_up`` ``B_DOUT[31]`` to ``u_core_engine/tdm_tx_data[31]``
   * - setup, ``shift``
     - +1.573 ns
     - +0.078 ns
   * - hold, fast corner
     - +0.079 ns
     - -0.060 ns (7 endpoints, line port data into ``u_slot_up`` port A); output hold -0.090 ns on ``tdm_dout``
   * - slew, capacitance, fanout
     - none over
     - 21 of 28 items over, at worst 9 slew, 6 capacitance and 11 fanout pins (fanout: root buffers of gated
       subtrees driving 16)
   * - clock pin slew at typical
     - 111.29 ps
     - 104.64 ps
   * - static IR drop
     - 0.42% VDD
     - 0.29%
   * - current density at 1.25 times (``tests/check_em.py``)
     - 0.952
     - 0.635
   * - Metal1 inside cell pins (not judged)
     - 1.371 (run 21)
     - 0.798
   * - utilization of the free area
     - 51.5% (run 21)
     - 52.7%
   * - standard cell area
     - 1,177,918 um2
     - 1,205,442 um2 (53,581 placed cells)
   * - DRC, LVS, antenna
     - pass
     - pass (no marker; 26 of 26; 0)
   * - scan
     - 8 chains, 2,554 cycles
     - 8 chains, 2,558 cycles
   * - own checks
     - pass
     - pass: four-state, BIST faults (918 runs), gate activity (174 gates), clock trunks (0 of 1,289 short),
       floorplan
   * - hand-off views
     - pass
     - pass (12 of 12)

The worst setup path, before and after: in release 1.1 the same TDM word register from ``u_slot_dn``'s
``B_DOUT[28]``, +0.221 ns after the ECO stage; in run 33 from ``u_slot_up``'s ``B_DOUT[31]`` after 5.57 ns of
macro read, a read buffer, a ``sg13g2_mux2_2`` and an ``sg13g2_and2_1`` over about 700 um, -0.509 ns without the
ECO stage. The gates add trees and buffers around the slot buffer channel, through which this path runs.

Power by unit
-------------

``flow/power_units.py`` on release 1.1 (run 29) and on run 33, from sign-off's instance power. Release 1.2
adds 174 gates and their trees: the trees' wire capacitance grows (line clock 12.97 to 36.83 pF, ``core_clk``
14.54 to 20.01, ``tdm_bclk`` 5.00 to 13.18, by ``flow/clock_trees.py``), but most of it sits below a gate
that is closed on most edges.

.. list-table::
   :header-rows: 1

   * - unit
     - clock network (mW)
     - registers (mW)
     - combinational (mW)
     - total (mW), release 1.1
     - total (mW), release 1.2
   * - ``u_core_engine``
     - 6.61 to 1.20
     - 8.43 to 0.92
     - 0.01 to 0.01
     - 15.05
     - 2.12
   * - ``u_cic``
     - 2.60 to 0.69
     - 7.35 to 0.79
     - 0.34 to 1.97
     - 10.29
     - 3.45
   * - ``u_tdm_tx_fifo``
     - 2.49 to 0.24
     - 3.17 to 0.12
     - 0 to 0
     - 5.66
     - 0.36
   * - ``u_scheduler``
     - 1.06 to 0.12
     - 1.68 to 0.06
     - 0 to 0.01
     - 2.74
     - 0.19
   * - ``u_sequencer``
     - 1.33 to 1.00
     - 1.43 to 0.99
     - 0.47 to 0.46
     - 3.23
     - 2.45
   * - framers
     - 0.85 to 0.49
     - 1.25 to 0.48
     - 0.11 to 0.11
     - 2.22
     - 1.08
   * - ``u_cic_fifo``
     - 0.69 to 0.23
     - 0.90 to 0.48
     - 0.06 to 0.05
     - 1.65
     - 0.77
   * - ``u_tdm``
     - 0.41 to 0.16
     - 0.67 to 0.25
     - 0.03 to 0.05
     - 1.11
     - 0.45
   * - ``u_tdm_rx_fifo``
     - 0.30 to 0.11
     - 0.42 to 0.13
     - 0.01 to 0.01
     - 0.74
     - 0.25
   * - ``u_line_port``
     - 0.27 to 0.26
     - 0.37 to 0.19
     - 0 to 0
     - 0.64
     - 0.45
   * - BIST controllers and slot buffer port stages
     - 0.65 to 0.07
     - 0.63 to 0
     - 0 to 0
     - 1.29
     - 0.09
   * - MAC column 0 (macros 6.31 and 6.30)
     - 3.54 to 2.90
     - 4.89 to 4.54
     - 4.72 to 4.92
     - 19.46
     - 18.66
   * - MAC column 1 (macros 6.31 and 6.30)
     - 3.31 to 2.77
     - 4.87 to 4.39
     - 4.46 to 4.71
     - 18.94
     - 18.17
   * - clock cells driving the forwarded clock pads
     - 2.13 to 1.00
     - 0.01 to 0
     - 0.15 to 0.11
     - 2.29
     - 1.12
   * - other core units
     - 0.42 to 0.41
     - 0.47 to 0.47
     - 0.09 to 0.07
     - 0.99
     - 0.95
   * - pads
     - 0
     - 0
     - 0 to 0.01
     - 7.47
     - 7.48
   * - total
     - 26.67 to 11.67
     - 36.55 to 13.81
     - 10.45 to 12.49
     - 93.77
     - 58.05

Sign-off's own groups: clock network 26.85 to 11.79 mW, registers 36.55 to 13.81, combinational 10.27 to
12.37, macros 12.62 to 12.61, pads 7.48 to 7.48. The saving of 35.7 mW is close to run 29's estimate of 37 mW.
The core engine, the CIC and the transmit FIFO give 25 mW of it. The CIC's read multiplexers add 1.6 mW of
combinational power, as its isolation of the write data was meant to limit. The columns, which run on every
edge of the burst, and the macros, which are charged only for their accesses, hardly change; they are 37 of
the 58 mW.

Four-state simulation and the release commit
--------------------------------------------

Run 32 was built from ``0ed79b3``, whose sequencer writes one gate's enable with ``inside``. Icarus, which
runs the four-state simulation, does not take it (``sorry: "inside" expressions not supported yet``), so
``tests/fourstate.sh`` fails to compile there, as a CI dry run showed. ``8c75f56`` writes the same enable as
equalities, and the simulation passes. Synthesis of ``8c75f56`` (the flow's, 3 minutes) gives a netlist that
differs from run 32's in the sequencer's mapped logic; the sign-off command's equivalence check compares the
RTL of the checkout with run 32's synthesized netlist.
