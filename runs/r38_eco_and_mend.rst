Runs 38 to 47: release 1.3's ECO again, and its mend with held wires
===================================================================

Run 36's sign-off of release 1.3 failed on one antenna net, hold at 14 ``A_BIST`` pins of the slot buffers
(-0.049 ns), output hold on ``b_tx`` (-0.012 ns), and three slew and three capacitance pins. Run 37's mend, whose
sessions ran the detailed router over wires read back from a database, left 368 open nets (``r37_mend.rst``).
These runs start again from run 36's routed database (route stage at ``82193ee``, unchanged).

Where run 36's hold misses came from
------------------------------------

The fast corner alone on the ECO's input and on its result, both extracted (probe sessions beside run 36's
build, not part of the flow):

- At ``u_slot_up`` ``A_BIST_REN`` the ECO's input read +0.145 ns and its result -0.049 ns. The launch clock came
  0.147 ns earlier and the capture clock 0.042 ns later: the stage from ``clkbuf_2_2_0_b_clk_core`` (a 2.2 mm
  branch of the line side's data tree, 300 fF) to ``clkbuf_leaf_3_b_clk_core`` took 0.333 ns before the ECO's new
  routes and 0.172 ns after them. The ECO routes every signal net again, clock nets included, and the slot
  buffers' port A is clocked from the other line-side tree (``b_clk_core_regs``), which shares only the line
  clock's multiplexer.
- Of the 9,779 endpoints that read 0.1 to 0.2 ns before the ECO, 40 moved by more than -0.1 ns, all at the slot
  buffers' port A pins or framer A's ``ext_word`` scan inputs; over 99% moved by less than 0.1 ns.
- With both corners loaded the ECO's view of its own result read the same hold as the fast corner alone at every
  endpoint within 0.8 ns but ``b_tx`` and ``b_tx_en``, which the flow leaves out against ``b_clk_out``.

Why run 37's clock nets broke
-----------------------------

Loaded from run 36's ECO result, which sign-off had found clean, with nothing changed, the detailed router read
1,449 markers (1,417 of them Metal2 spacing) at its first iteration and 152 at its fourth, with the wire length
unchanged (3,297,088 um); the probe was stopped there. Run 37's finish session had met the same first count
(1,498) on the route session's database before sign-off found its clock nets open. The detailed router does not
take wires read back from a database cleanly, so no stage runs it over such wires any more: the ECO routes every
net in the session that takes the wires out, and the mend routes its nets with the held-wire router of release
1.1's functional ECO (``flow/eco_route.py``), which makes every routed net special for the routers and copies
the new wires into a fresh copy of the placed database.

Run 38: the ECO at ``b6bc5b3``
------------------------------

Changes to ``flow/eco.tcl`` (``275519f``, ``50a6fef``, ``b6bc5b3``):

- hold at the slot buffers' port A is repaired with 0.2 ns of reroute allowance (``KENORA_ECO_SLOT_HOLD_ALLOWANCE``,
  the hold uncertainty at the port's two clock pins raised by it);
- outputs that the fast corner alone reads under the ECO's hold margin get delay cells at their pad's input
  (``b_tx`` at +0.002 ns and ``b_tx_en`` at +0.016 ns before the ECO, one ``sg13g2_dlygate4sd3_1`` each);
- slew, capacitance and fanout are repaired again after legalization;
- a larger gate where the diode rounds leave an antenna net (not needed in this run);
- the fast-corner hold view reads the ECO's result as well (``6_0_eco_hold_after.rpt``).

``make final`` on a copy of run 36's build, so only the ECO stage and the final report ran. The ECO found 2,891
hold endpoints (run 36: 2,830) and inserted 1,025 hold buffers (964); 1,036 cells added, 402 resized or moved,
2,879 nets edited; the detailed router reached 0 markers, and five diode rounds took the antenna nets from 55 to
6, 1, 1, 1 and 0. Its fast-corner view of the result: hold -0.004 ns at one scan input, 0 endpoints under 0 at the
slot buffers (``u_slot_dn`` ``A_DIN`` pins the nearest, +0.014 ns).

Sign-off (``signoff run signoff/kenora.toml`` on that build; seal ring and fill by ``kenora-seal-fill``):
``SIGNOFF FAIL kenora (not signed off): 25 passed; failed: antenna, slack, electrical, record; open: routing``.
Antenna, output hold and the ``A_BIST`` pins pass (their pending rows fail as empty); hold -0.0039 ns at
``u_line_port/dn_ins_word[17]`` ``SCD``; slew at 10 pins at the slow corner, worst ``u_slot_up`` ``B_ADDR[5]``
2.54 ns and ``A_REN`` 2.205 ns against the macro's 0.595, and capacitance at 6 pins, worst 571.4 fF; the hold
buffers that the allowance put at the slot buffers' pins were legalized below the macros, whose pins face north,
and the repair after legalization saw their new nets without wires. DRC, LVS (26 of 26), IR, power and the
gate-level runs pass; the recorded wire length (run 33's 3.2971e6 um) is off by 2.5%.

The mend (``flow/eco_mend.mk``) on held wires
---------------------------------------------

Each round: extraction of its input; slew, capacitance and antenna repair with both corners
(``flow/eco_mend_design.tcl``); hold repair with the fast corner alone, the forwarded clocks' outputs included
(``flow/eco_mend_hold.tcl``), after which the edited nets lose their wires; the held-wire router; the fill cells;
extraction and a fast-corner hold report of the result.

- Run 39 (``b6bc5b3``, on run 36's ECO result): 530 nets to route (258 from the design session, where freeing the
  cells within 5 um of each new cell let 70 of them move). Release rounds 0 to 2 released 72, 14 and 7 held nets
  (163, 30 and 12 markers); the last round kept 4 markers through 64 iterations. Restarted at round 3 with six
  release rounds (``9411e91``): 10, 14 and 6 markers, and the last round kept 2 through 64 iterations, one of
  them a tie cell's net to ``u_slot_dn``'s ``B_BIST_BM[9]`` against the macro. The tie cell had been freed and
  moved 2 um. Not a candidate.
- Run 40 (``c97f7f7``, round 1 on run 38's ECO result; tie cells no longer freed): the design session resized 4
  cells and added 3 buffers (margins 20% and 10%, 55 nets edited); the hold session saw 40 endpoints under 0.05 ns
  and added 21 buffers (205 nets). 257 nets routed with 96 released in six rounds (122, then 17 to 5 markers), 0
  markers at the end, one diode round (13 diodes), 52,722 held nets unchanged. Its fast-corner view: worst hold
  +0.051 ns, setup +0.231 ns. Slew at ``u_slot_up`` ``A_REN`` 1.686 ns (limit 0.595): the repair had put a
  ``sg13g2_buf_1`` behind that pin's hold buffer, 850 um of new wire from the pin, and judged it without the wire.
  Its sign-off: slack passes but for the two empty pending rows; electrical fails on ``A_REN`` and on capacitance
  at 4 pins (``u_slot_dn`` ``A_DOUT[13]`` 88.26 fF against the macro's 64, two hold buffers of the ECO at 321.5 and
  331.9 fF); antenna passes.
- Run 41 (round 1 with a hold margin of 0.02 ns and no free window): stopped in its second release round when run
  40 had routed.
- Run 42 (``5ae189b`` before its last edit, round 2 on run 40's result, resizing across footprints): the repair
  stopped with RSZ-3006 trying to buffer ``u_slot_dn``'s ``B_DOUT[14]`` net before its dont_touch read data
  buffer; with those nets kept out it put a second ``sg13g2_buf_1`` at ``A_REN``, which read 1.781 ns. Not a
  candidate.
- Run 43 (``b5993e4``, round 2 on run 40's result): the driver of ``A_REN``, ``wire17048``, went from
  ``sg13g2_buf_1`` to ``sg13g2_buf_4``, and the repair resized 2 cells and added 1 buffer (12 nets, routed with 4
  released in three rounds). Fast-corner hold +0.050 ns, setup +0.230 ns. Sign-off (``--record``):
  ``SIGNOFF FAIL kenora (not signed off): 25 passed; failed: antenna, slack, electrical; open: routing``, where
  antenna, slack and slew fail only as empty pending rows: setup +0.230 ns, hold +0.0495 ns, output hold
  +0.301 ns (``b_tx``), 0 antenna nets, DRC and LVS (26 of 26) pass, 57.72 mW, IR 0.28% and 0.27%; capacitance
  fails at ``u_slot_dn`` ``B_DOUT[14]`` 79.11 fF and ``B_DOUT[13]`` 73.56 fF against the macro's 64. Their read data
  buffers, dont_touch, had moved about 280 um in round 1's legalization, which freed them with the cells around
  its new ones. The own layout checks on its final database pass: scan shift (8 chains, 2,568 shift cycles),
  clock trunks (0 of 1,321 trunk nets doubled), floorplan (53.2% of the free area).
- Run 44 (``16e0189``, round 2 with the dont_touch cells put back where the ECO left them): three read data
  buffers went back (284.4, 279.2 and 92.6 um), but each was set to its orientation after its location, which
  left one a row off its rails; the final report stopped with PSM-0069 (``kenora_sram_outbuf_7214944`` VDD).
  Run 45, the same with the capacitance resize added, was stopped for the same reason.
- Run 46 (``7850a93``, round 2 on run 40's result): the same three read data buffers went back in place, and
  ``wire17050`` went from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` for its capacitance (25 nets edited). The router
  released 7, 3, 3, 1, 14 and 4 held nets in rounds 0 to 5, the core clock's root net ``core_clk_core`` among the
  first; its sixth round, then the last, kept 6 markers after 35 iterations and was stopped, and the route was
  restarted at round 6 with ten release rounds (16, 1 and 4 markers; 0 at round 9, two diode rounds, 5 diodes; 25
  edited and 42 released nets routed, 53,009 held). Its view after: setup +0.208 ns, no pin over a slew or
  capacitance limit but the board-facing pads, hold -0.027 ns at ``u_tdm/rx_shift[31]`` ``D`` with 7 endpoints
  under 0.05 ns, moved by the released nets' new routes. Its sign-off was started and stopped in favour of run 47's.
- Run 47 (``b7a1a44``, round 3 on run 46's result, as the stage now runs it): no slew, capacitance or antenna
  item; hold repair at the 7 endpoints (7 buffers, 23 nets); 5 held nets released in round 0 and 0 markers in
  round 1. Its view after: setup +0.208 ns, hold +0.050 ns at the fast corner alone, no pin over a slew or
  capacitance limit but the pads. The final report, GDS, seal ring and fill then ran by their flow targets.

Sign-off of run 47
------------------

``signoff run signoff/kenora.toml --record`` from a second checkout of ``b7a1a44`` whose ``signoff/pending`` still held
run 36's rows (so ``lock`` read as not applicable there, since that checkout has no lock folder beside it)::

  FAIL  antenna      1 of 2 items passed     (only the antenna pending row: nothing fails under it)
  FAIL  electrical   28 of 30 items passed   (only the slew and capacitance pending rows: nothing fails under them)
  FAIL  slack        63 of 65 items passed   (only the hold and output hold pending rows: nothing fails under them)
  OPEN  routing      5 of 6 items passed     (top_layer: the 34 signal ports on TopMetal2, the tool row)
  PASS  drc          3 of 3;  PASS  lvs  26 of 26;  PASS  ir  2 of 2;  PASS  power  4 of 4;  PASS  gatesim  24 of 24
  PASS  mutants      2 of 2;  PASS  coverage  5 of 5;  PASS  rtl  7 of 7;  PASS  crossings  20 of 20
  SIGNOFF FAIL kenora (not signed off): 24 passed; failed: antenna, slack, electrical; open: routing; not
  applicable: lock, frozen, rebuilt, levels, faults, record

With those five rows removed from ``signoff/pending``, ``--only antenna,electrical,slack`` read::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  figures: period_ns=7.5188 setup_slack_ns=0.20808 hold_slack_ns=0.049879

The whole run again from the main checkout at ``86c3f1e``, with the rows removed (``--record``, which wrote
``runs/signoff.csv``)::

  PASS  lock 3 of 3, design 14 of 14, antenna, electrical 28 of 28, slack 63 of 63, drc 3 of 3, lvs 26 of 26, ...
  OPEN  routing      5 of 6 items passed   (top_layer: the 34 signal ports on TopMetal2)
  SIGNOFF OPEN kenora (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Figures of run 47: setup +0.208 ns (``func`` and ``bist``; ``shift`` +3.834 ns), hold +0.0499 ns (``shift``, fast
corner; ``func`` and ``bist`` +0.0574 ns), output hold +0.300 ns (``b_tx``), clock pin slew 93.44 ps, 57.74 mW, IR
0.278% VDD and 0.268% VSS, 0 of 53,117 signal nets open, DRC clean, LVS 26 of 26, coverage 99.06% and 98.91%,
mutants 27 of 30 and 19 of 20, gate-level runs 24 of 24, cell area 1,217,181 um2, wire length 3,363,999 um. The
own layout checks on its final database pass: scan shift (8 chains, 2,568 shift cycles), clock trunks (0 of 1,321
doubled), floorplan (53.2% of the free area), current density 0.806 (``tests/check_em.py``); the IR and current
density record is ``r47_ir_em.rst``. The four-state simulation, the BIST fault simulation and the gate activity
check read the RTL, unchanged since run 36, and ran in CI at ``b5993e4``; the hand-off views were not written for
run 47.
