Runs 12 to 15: repair margins, SRAM read data buffers and the ECO in the final stage
===================================================================================

Run 09's setup misses start where no repair step looked. Its worst path (-1.09 ns at sign-off) leaves an
SRAM's read data through a ``sg13g2_a21oi_2`` at (1,518, 1,947) um, beside ``u_slot_up``'s macro, which drives
1.2 mm of wire to ``u_mbist_core/group_mismatch[14]`` at (1,707, 907) um: 315 fF, a slew of 2.05 ns at the
slow corner and a setup time of 0.69 ns at the register. Every repair step had met its limits on the flow's
estimates, so the timing repair stalled on the path at each stage. Beside it, sign-off reads a capacitance
limit of 64 fF on the SRAMs' read data pins at the typical and fast corners, where the macros' output tables
end, while the slow view that the flow repairs against has no limit; run 09 had read data nets of up to
396 um (95 fF at the typical corner).

The flow changes (commits ``2b40a49`` and ``5b1f90f``):

- ``SLEW_MARGIN = 60`` and ``CAP_MARGIN = 30``, and a ``repair_design`` with these margins after the clock
  trees, ahead of the timing repair (``flow/post_cts.tcl``);
- a ``sg13g2_buf_4`` beside each SRAM read data pin whose net spans more than ``SRAM_OUTPUT_SPAN`` (150 um,
  half perimeter), just outside the halo, kept from removal by the timing repair;
- ``b_clk_out`` joins the forwarded clocks whose hold the flow leaves to sign-off (``b_tx`` met hold at
  sign-off in run 09 with no hold cells, +0.37 ns at the fast corner); ``b_rx`` keeps its hold repair.

A trial of the new post-tree repair on run 09's tree database took the worst BIST compare path from
-0.57 ns to -0.02 ns on placement estimates, for 381 buffers. Runs with ``max_wire_length`` set were worse; the
tool's own figure for the optimal repeater spacing is 1,471 um (RSZ-0065).

Run 12: cut off in detailed routing
-----------------------------------

Run 12 (``make signoff`` at ``5b1f90f``, eight threads) reached detailed routing, and was lost with its build
folder when the machine was replaced. Its first attempt, at ``2b40a49``, had stopped in the tree stage with EST-0104 (the
log is lost with the build folder): the SRAM read data buffers were placed before the parasitics were
estimated. ``5b1f90f`` estimates them first, and again before ``repair_design``. Run 14 repeats run 12 from the same commit, and its figures
up to global routing are equal (below).

Run 13: the ECO trial on run 09's routed database
-------------------------------------------------

Run 13 ran the ECO of commit ``e292c34`` (every signal wire taken out and routed again along the kept guides,
extraction in sessions of its own, antenna rounds aiming 10% under the limit) on run 09's routed database,
on six threads::

  eco: 278 cells added, 293 resized or moved, 0 removed; 1454 nets edited
  eco: 52704 signal wires taken out

The detailed router's markers after each pass were 16,380, 2,964, 2,321, 47, 9, 9 and 0; one antenna round
took 50 nets to none. The stage took about 70 minutes. The ECO's own extraction read, before and after:

.. list-table::
   :header-rows: 1

   * - figure, ECO's extraction, slow and fast corners loaded
     - before the ECO
     - after the ECO
   * - setup WNS
     - -0.868 ns
     - -1.107 ns (``group_mismatch[14]``), TNS -2.99 ns
   * - hold WNS
     - -0.005 ns
     - +0.035 ns
   * - worst recovery
     - -0.12 ns
     - +0.60 ns
   * - column 0 multiplier paths
     - missed
     - met

The timing repair could not buffer the BIST compare nets at their drivers::

  [WARNING RSZ-0075] makeBufferedNet failed for driver u_core/u_slot_up/u_macro/B_DOUT[27]

(also ``u_slot_dn``'s ``B_DOUT[15]`` and a column 0 multiplier gate), which is why its setup repair stalls on
the BIST compare paths; the read data buffers of ``5b1f90f`` give those nets a driver that it can buffer. Run
13's sign-off checks were not run: the machine was replaced during its GDS stage. Its routing result (0
router markers, 0 antenna nets) is what took the ECO into the final stage (commit ``d5290af``).

Run 14: ``make signoff`` with the margins and read data buffers
---------------------------------------------------------------

Run 14 is ``make signoff`` at ``5b1f90f`` on eight threads from an empty build folder, on the replaced
machine, started at 12:23 and ended at 16:16 (233 minutes; run 09 took 179). Up to global routing it repeats
run 12 figure for figure.

The tree stage buffered 98 read data nets and repaired 23 slew misses with the margins (11 buffers); its
timing repair then inserted 419 hold buffers, and its closing estimate read setup -0.127 ns (TNS -0.235 ns)
and hold -3.146 ns.

Global routing had no overflow (Metal2 33.4%, Metal3 28.3%, Metal4 9.2%, Metal5 6.7%; 4.19 m). Its repair::

  [INFO RSZ-0034] Found 191 slew violations.
  [INFO RSZ-0038] Inserted 100 buffers in 119 nets.            (1,045 s)
  setup: 77 endpoints, -0.477 ns -> -0.341 ns (group_mismatch); [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 863 endpoints with hold violations.    (worst -3.436 ns, TNS -177.8 ns)
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 276 hold buffers.                   (1,823 s; ends at -0.026 ns)

Most of the hold repair's 920 iterations went to ``u_core/u_tdm/period_ending[5]`` at -2.811 ns. A probe on
the tree database, timing one session with both corners loaded and one with the fast corner alone, shows how
much of that the mixed corners make up: hold WNS -3.049 ns (TNS -36.0 ns) with both, -1.254 ns (TNS -17.0 ns)
with the fast corner alone. At the fast corner alone the ``period_ending`` registers still need 0.68 ns
(launch from ``u_divider/divider_count`` on ``line_clk``, capture on ``tdm_bclk'``, whose edge passes the
divider's register and the TDM clock mux: 1.27 ns later), so their repair is real but about 2.3 ns too large.
The flow still repairs hold with both corners loaded.

Detailed routing took 45 minutes to no marker (15,849, 2,909, 2,116, 64, 1, 1, 0 after each pass), then two
antenna rounds (13 nets, then 3) routed again to none. Sign-off::

  SIGNOFF FAIL kenora (not signed off): 22 passed; failed: grid, ir, drc, electrical; open: routing, slack, clocks;
    not applicable: frozen, rebuilt, levels, faults, record
  SCAN PASS: 8 chains, 2512 shift cycles
  FOURSTATE PASS
  FAIL: em_ratio not measured, build/signoff/kenora/ir/VDD.current.csv is missing
  PASS: clock_trunk_nets_not_double 0 of 576 trunk nets
  FAIL: 364 scan flops not on the scan_en pad   (floorplan check, 16-stage walk; see below)

Three of the failures are the flow's or the checks' own:

- ``grid``: 196 supply pins of the 98 read data buffers are on no net, and ``ir`` could not count their
  current. ``global_connect`` passes over dont_touch cells, and the buffers were made dont_touch before it ran.
  Commit ``a6f3498`` connects them first. The ECO stage stops on any supply pin left on no net
  (``flow/check_supplies.tcl``, a later commit): on run 14's final database it stops with
  ``[ERROR FLW-0951] 196 supply pins are on no net.``, and on trial t14's copy it passes.
- The floorplan check's walk from a scan enable pin back to its pad stopped after 16 stages, and after the
  margin repairs some flops are 17 stages (buffers and hold delay cells) from the pad. Commit ``f34ab34``
  lets it walk 64; rerun at that commit on run 14's final database it passes (``PASS: floorplan targets
  held``, utilization 50.7%).
- ``drc``: one 800 um window, (400, 1,200) to (1,200, 2,000) um, has 24.815% Metal2 and fill against the 25%
  minimum (M2Fil.h). Commit ``1be61fc``'s fill places the 1 um Metal2 squares a second time in what the first
  placement left (trial below).

Run 15: the ECO in the final stage
----------------------------------

Run 15 is ``make signoff`` at ``f34ab34`` (the ECO between the fill cells and the final report, commit
``d5290af``) on eight threads, in a checkout whose build folder held a copy of run 14's stages up to routing.
The stage hashes of the two commits are equal up to routing, so ``make`` reran only the final stage, the GDS
and the checks, as it would have in one build. The final stage took 75 minutes, most of it the ECO::

  eco (before): worst slack max -0.926   worst slack min 0.023   tns max -1.843
  [INFO RSZ-0034] Found 134 slew violations.   [INFO RSZ-0036] Found 6 capacitance violations.
  [INFO RSZ-0038] Inserted 25 buffers in 87 nets.
  [INFO RSZ-0051] Resized 99 instances: 99 up, 0 up match, 0 down, 0 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.       (group_mismatch[3] at -0.924 ns)
  [INFO RSZ-0032] Inserted 17 hold buffers.
  eco: 42 cells added, 150 resized or moved, 0 removed; 544 nets edited
  eco: 53657 signal wires taken out
  eco (after):  worst slack max -0.881   worst slack min 0.034   tns max -1.631

The setup repair stopped on the BIST compare as before: ``makeBufferedNet`` failed (RSZ-0075) for drivers
of the compare nets, now the read data buffers among them. The detailed router's markers after each pass
were 16,047, 3,008, 2,024, 49, 1, 1 and 0; one antenna round took 10 nets to none (341, 15, 7, 0 markers).

Sign-off, run 14 against run 15
-------------------------------

Both runs' sign-off ran every check in all three modes. Run 15's verdict::

  SIGNOFF FAIL kenora (not signed off): 22 passed; failed: grid, ir, drc, slack, electrical; open: routing, clocks;
    not applicable: frozen, rebuilt, levels, faults, record
  SCAN PASS: 8 chains, 2512 shift cycles
  FOURSTATE PASS
  FAIL: em_ratio not measured, build/signoff/kenora/ir/VDD.current.csv is missing
  PASS: clock_trunk_nets_not_double 0 of 576 trunk nets
  PASS: floorplan targets held                  (utilization 50.7%)

``slack`` fails rather than stands open in run 15 only because its pending rows for hold and recovery had
nothing left to cover (the tool asks for them to be removed, which is done since). With the pending rows of
the commit that adds this record, ``signoff run --only grid,electrical`` on run 15's database reads both
checks as OPEN (each miss under its row); the slack, clocks, IR and DRC checks were not rerun with them.

.. list-table::
   :header-rows: 1

   * - figure, sign-off on the extracted layout
     - run 09
     - run 14
     - run 15
   * - setup WNS, slow corner, func and bist
     - -1.085 ns, 38 endpoints, TNS -14.27 ns
     - -1.134 ns, 16 endpoints, TNS -4.15 ns
     - -1.084 ns, 6 endpoints, TNS -2.47 ns
   * - hold WNS, fast corner, every mode
     - -0.013 ns, 1 endpoint
     - -0.004 ns, 1 endpoint (``up_data_in[17]`` into ``u_slot_up`` ``A_DIN[17]``)
     - met
   * - recovery, shift, slow corner
     - -0.527 ns, 8 endpoints
     - -0.144 ns, 8 endpoints (``rst_n`` into ``u_tdm/period_ending``)
     - met
   * - slew over, slow corner, func
     - 52 pins (worst 3.9 ns)
     - 1 pin (0.5959 against 0.5952 ns, ``u_slot_up`` ``A_DIN[6]``)
     - 4 pins (worst 0.97 against 0.595 ns, column 1 ``hist0`` ``A_BIST_ADDR[0]``), 1 at typical
   * - capacitance over
     - 30 pins
     - none
     - none
   * - clock pin slew, typical corner
     - 166 ps, 1 pin
     - 239 ps, 3 pins
     - 243 ps, 3 pins
   * - supply pins on no net (grid)
     - 0
     - 196 (read data buffers)
     - 196 (read data buffers)
   * - IR drop, current density
     - 0.37%, 0.774
     - not measured (IR check stopped)
     - not measured (IR check stopped)
   * - routing, antenna
     - 0 markers, 0
     - 0 markers, 0
     - 0 markers, 0
   * - DRC, LVS
     - pass, pass
     - 1 marker (M2Fil.h, 24.815%), pass
     - 1 marker (M2Fil.h, 24.601%), pass
   * - power
     - 62.9 mW
     - 62.9 mW
     - 62.9 mW
   * - cell area, wire length
     - 1,145,171 um2, 3.07 m
     - 1,159,195 um2, 3.09 m
     - 1,160,594 um2, 3.09 m

The read data buffers and margins took the setup misses from 38 endpoints to 16 and the slew misses from 52
to 1, but not the worst BIST compare path: its last compare gate now sits beside the macro's buffer and
still drives 2.0 ns across the core to the central register. The ECO then met hold and recovery and took
setup to 6 endpoints, at the cost of 4 slew misses on a BIST address pin.

Run 15's worst setup path (sign-off, ``func``, slow corner; clock tree stages left out)::

  Fanout    Cap      Slew     Delay      Time   Description
                   0.0489    0.0005    2.3188 ^ u_core/u_slot_dn/u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
     3   27.3601   0.0738    5.4802    7.7990 v u_core/u_slot_dn/u_macro/B_DOUT[15] (RM_IHPSG13_2P_256x32_c2_bm_bist)
     1    3.5952   0.1120    0.0790    7.8780 ^ u_core/u_mbist_core/_1004_/Y (sg13g2_nand4_1)
     1    7.0808   0.1729    0.1464    8.0244 v u_core/u_mbist_core/_1005_/Y (sg13g2_o21ai_1)
     1  234.7728   1.5236    1.1959    9.2203 ^ u_core/u_mbist_core/_1006_/Y (sg13g2_a21oi_2)
     1  312.2108   0.1504    0.5816    9.8020 ^ u_core/u_mbist_core/wire7333/X (sg13g2_buf_16)
                   0.4665    0.2263   10.0283 ^ u_core/u_mbist_core/group_mismatch[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                      10.0283   data arrival time
  ...
                                      -1.0837   slack (VIOLATED)

Trials on copies of run 14's final database
-------------------------------------------

Trial t14 connected the supplies of the dont_touch cells in a copy of run 14's ``6_final.odb`` (196 pins
on no net before, 0 after), then ran ``signoff run --only grid,power,ir`` at ``a6f3498``::

  PASS  grid         11 of 11 items passed
  PASS  power        4 of 4 items passed        (62.926 mW)
  PASS  ir           2 of 2 items passed        (VDD 4.32 mV, 0.36%; VSS 3.87 mV, 0.32%)
  PASS: em_ratio 0.909 at 1.25 times the workload current, limit 0.35 of the LEF figure, 0 over it,
        worst VDD Metal1 (589.63, 1844.64) to (591.38, 1844.64), 0.318 mA/um on 0.44 um

The fill of ``1be61fc`` was run on the same copy's GDS (``kenora-seal-fill``; 36,105 more 1 um Metal2
squares in the second placement). Measured by the project's own KLayout script (an estimate, not the deck),
the failing window rose from 24.81% to 26.18% Metal2. Sign-off's DRC check on this GDS
(``signoff run --only drc``, 32 minutes) passes::

  PASS  drc          3 of 3 items passed, 1925 s
        note: not counted: 935 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The second placement made the fill stage about 10 minutes longer.

Open
----

- The BIST compare setup (-1.08 ns, 6 endpoints) needs the compare registered beside each macro (an RTL
  change after freeze, with this record as its reason) or useful skew on the ``group_mismatch`` registers.
- The supply and fill fixes (``a6f3498``, ``1be61fc``) have been run only on copies of run 14's database; the
  next whole ``make signoff`` takes them.
- The flow's hold repair with both corners loaded over-repairs the divided clocks' registers by about 2.3 ns
  (probe above); a hold repair with the fast corner alone is not written yet.
- The ECO's slew repair left ``A_BIST_ADDR[0]`` of column 1's ``hist0`` at 0.97 ns; the clock pin slew on
  ``u_core_running_sync`` rose from 166 ps (run 09) to 239 and 243 ps.
