Run 16: BIST compare beside the macros, hold at the fast corner alone
======================================================================

Run 15 missed setup by 1.084 ns on 6 endpoints, every one of them the BIST compare::

  u_core/u_slot_dn/u_macro/B_DOUT[15] -> u_core/u_mbist_core/group_mismatch[3]
  5.48 ns of macro read at the slow corner, then 2.0 ns from the last compare gate (a21oi_2, 235 fF, and a
  buf_16, 312 fF) across about 1.2 mm of the core to the register

The compare registers sat in the controller while the read data came from eight macros spread over the core,
so the path spent three quarters of the period inside the macro and then crossed the die, which no repair or
ECO could mend. The same buses carried the controller's commands to all eight macros. After run 15's ECO
routed them again, four BIST address pins of column 1's ``hist0`` missed slew (0.97 ns against 0.595 ns). The
ECO's own extraction after its routing read the same pin at 0.875 ns, while its repair had run on the wires
before the routing, where that net had no miss: the ECO repairs on the old routes, routes every signal net
again afterwards, and nothing repairs after that.

Fixes
-----

- RTL (``02ea48d``, ``2f04e38``): a BIST stage in each macro wrapper (``mbist_port``) registers the commands
  beside the macro and compares the read there in 4-bit groups, into one registered mismatch flag a port. The
  controllers OR the flags into ``fail`` and drain 5 cycles instead of 3 (specification, Memory BIST). The
  stages hold 186 flops, and the controllers lose 102. A reader who had no part in the change reviewed it
  (design review, B1 and B2); the one fault found is fixed in ``2f04e38`` and covered by the abort runs of
  ``tests/bist_fault.sh``.
- Tree stage (``6d2680a``): hold is repaired in a session with the fast corner alone, then setup is checked and
  repaired with the slow corner alone (trial t14h).
- Power window (``0669c82``): the workload's peak, four TDM frames with every microphone, every slot and both
  columns active. After this run's commit it was narrowed to the columns' busy period (``363255a``).

Run 16 is ``make signoff`` at ``2f04e38`` from an empty build folder, on eight threads. The session's time
would have run out in its own sign-off step, so that step was stopped once the filled GDS was written, and
the checks were run in two parts from the same checkout. Every other check of the sign-off command ran on its final database, from the same checkout
(``signoff run signoff/kenora.toml --only`` with every check but drc, lvs and record, eight threads), and so did
the project's own checks.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - figures
   * - synthesis to placement
     - 19:54 (15 min)
     - placement repair as in run 14
   * - clock trees
     - 19:58 (4.6 min)
     - setup +0.030 ns with the slow corner alone, hold +0.050 ns with the fast corner alone after 462 hold
       buffers (4,184 endpoints under the margin before); BIST compare +0.183 ns (placement estimates)
   * - global route
     - 56 min
     - setup -0.489 ns repaired to +0.003 ns; the hold repair with both corners loaded ran 2,172 s, inserted 2
       buffers and stopped at -0.651 ns on the mixed view's reset removal in ``u_pdm_capture`` (trial t14g)
   * - detailed route and antennas
     - 22:12 (77 min)
     - 0 markers, 0 antenna violations
   * - ECO and final report
     - 23:18 (66 min)
     - before: setup -0.280 ns (column 0's accumulator), hold -0.085 ns, no slew miss but the pads'; the ECO
       added 30 cells (13 hold buffers), resized or moved 143 and edited 479 nets; after: setup +0.040 ns,
       hold +0.045 ns, no slew or capacitance miss but the pads' (its own extraction, both corners)

Sign-off on the final database
------------------------------

The sign-off run on the final database printed::

  SIGNOFF FAIL kenora (not signed off): 17 passed; failed: crossings, grid, electrical, goals; open: routing, slack, clocks; not applicable: frozen, rebuilt, levels, faults; not run: bench, coverage, mutants, drc, lvs, record

The function checks ran beside it at the same commit (``--only lock,design,bench,coverage,mutants``), so the
goals check found no bench figures in this run and stopped with an error on them; the function run measured
1,056 MAC cycles and a latency of 4, within their goals, and the die area goal passes.

Passed: design, size, placement, structure, antenna, equiv, macros, parasitics, corners, exceptions,
constrained, sdc, gatesim (24 of 24), power, ir, and the function checks (bench, coverage 98.84% of lines and
98.64% of branches, mutants 26 of 30 and 20 of 20). Hold is met in every mode and corner (worst +0.034 ns at
the fast corner, ``u_slot_up/u_bist_b/port_value`` into the macro), and so are slew and capacitance. Failed
or open::

  fail setup/func/slow_1p08V_125C: -0.32077 ns (at least 0), u_core/u_clock_reset/u_core_reset_sync_rst/stage2$_DFF_PN0_/Q
       to u_core/u_tdm_tx_fifo/u_fifo/storage[9][25]$_DFFE_PP_/D; 16 of 20958 endpoints miss, by 3.174 ns in all
  fail slew/func/typ_1p20V_25C: 165.05 ps (at most 150), u_core/u_core_running_sync/q$_DFF_PN0_/CLK; 2 of 9950 pins over
  fail reset/rst_n: rst_n to u_core.u_clock_reset.u_line_por_sync.stage1: stage 1 of 2 (u_core.u_clock_reset.u_line_por_sync.stage1)
       must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_0, u_core.u_clock_reset.u_line_por_sync.stage2
  fail top_layer: 34 nets above Metal5: a_clk on TopMetal2 at 105.000 1211.000 um, ... (the tool row)
  fail pending/pins: nothing fails under the pending row kenora:grid:pins: remove the row
  fail pending/slew/*: nothing fails under the pending row kenora:electrical:slew/*: remove the row

The setup miss (the same in ``bist``) is new. Its path leaves the core reset synchronizer and reaches the
TDM transmit FIFO's write logic through a string of weak fanout buffers (a ``sg13g2_buf_1`` driving 162 fF with
1.02 ns of slew, then two more ``buf_1`` stages at 77 and 87 fF)::

  2.5811 ^ u_core/u_clock_reset/u_core_reset_sync_rst/stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  3.6743 ^ u_core/fanout8250/X (sg13g2_buf_4)          322 fF
  4.6427 ^ fanout15581/X (sg13g2_buf_1)                162 fF, slew 1.02 ns
  8.2616 ^ u_core/u_tdm_tx_fifo/u_fifo/fanout6282/X (sg13g2_buf_1)
  9.3082 v u_core/u_tdm_tx_fifo/u_fifo/storage[9][25]$_DFFE_PP_/D

The ECO's own extraction read the worst setup slack at +0.040 ns after its repair, so on this path its
parasitics and sign-off's differ by more than the ECO's 0.4 ns setup margin; that difference is the next
thing to find. The crossing failure is new too: the chains are stitched by location, and this placement put
``u_line_por_sync``'s first stage where chain 3 crosses to another tree, so the stitch made it the lockup
latch's source. The stitch must never take a synchronizer's first stage as a chain's last flop before a
lockup latch or a chain output.

Worst paths per mode (sign-off's reports)::

  func  setup slow  -0.321 ns  core_clk    u_clock_reset/u_core_reset_sync_rst/stage2 -> u_tdm_tx_fifo/u_fifo/storage[9][25]
  func  hold fast   +0.034 ns  core_clk    u_slot_up/u_bist_b/port_value -> u_slot_up/u_macro
  shift setup slow  +1.657 ns  asynchronous rst_n -> u_tdm/period_ending[0]
  shift hold fast   +0.034 ns  scan_clk    u_slot_up/u_bist_b/port_value -> u_slot_up/u_macro
  bist  setup slow  -0.321 ns  core_clk    as func
  bist  hold fast   +0.034 ns  core_clk    as func

Power and IR at the four-frame peak window (this run's configuration): 68.1 mW, and the IR check passes, 0.36% (4.33 mV)
on VDD and 0.33% (3.90 mV) on VSS. With main's configuration after ``363255a``, the columns' busy
period, the same database draws 93.7 mW, drops 0.47% on VDD and 0.42% on VSS, and the current density check
reads::

  FAIL: em_ratio 1.045 at 1.25 times the workload current, limit 0.35 of the LEF figure, 4 over it, worst VDD Metal1 (602.59, 1784.16) to (603.38, 1784.16), 0.366 mA/um on 0.44 um
  Not judged, worst on pin metal 1.444: VSS Metal1 (573.88, 1893.78) to (573.98, 1893.36), 0.505 mA/um on 0.25 um

The current density check on this run's own IR results (the four-frame window) passes at 0.939, worst at the
same VDD segment, with 1.216 on Metal1 inside cells' pins, which it leaves out.

Own checks on the final database: scan shift passes (8 chains, 2,552 shift cycles), the four-state simulation
passes, the BIST fault simulation passes (769 runs at this commit), the clock trunk check passes (0 of 562
trunk nets short of double width), the floorplan check passes (51.4% of the free area).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - run 15
     - run 16
   * - setup, slow corner
     - -1.084 ns, 6 endpoints, BIST compare
     - -0.321 ns, 16 endpoints, core reset into the TDM transmit FIFO; BIST compare met
   * - slew at the BIST pins
     - 4 pins over, worst 0.97 ns against 0.595 ns
     - none over
   * - clock pin slew, typical corner
     - 243 ps, 3 pins
     - 165 ps, 2 pins (the lone sink buffers of ``57d9a40`` came after this run)
   * - hold buffers, tree stage / global route
     - 419 / 276 (run 14)
     - 462 / 2
   * - hold, every mode and corner
     - met
     - met (+0.034 ns)
   * - supply pins on no net
     - 196
     - 0 (grid passes)
   * - IR drop, four-frame window
     - not measured
     - 0.36% and 0.33%
   * - current density at the busy period
     - 1.068 on trial t14 (run 14's layout)
     - 1.045 (the denser grid of ``bfccff2`` came after this run)
   * - crossings
     - pass
     - fail: a synchronizer's first stage feeds a lockup latch
   * - DRC and LVS
     - 1 density marker (M2Fil.h); LVS pass
     - DRC no marker; LVS pass

Not run or not closed
---------------------

- DRC and LVS ran on run 16's filled GDS afterwards (``--only drc,lvs``): LVS passes (26 of 26), and DRC finds
  no marker; it failed only on the pending row for M2Fil.h, under which nothing failed (removed since).
- The lone sink buffers (``57d9a40``), the denser TopMetal1 grid (``bfccff2``) and the busy-period window
  (``363255a``) have been judged on trials (t14c, t16g) and probes, not in a whole run.
- The ``record`` step did not run, so ``runs/signoff.csv`` still holds run 15's figures.
