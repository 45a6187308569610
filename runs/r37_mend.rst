Run 37: the ECO's mend on release 1.3's routed database
========================================================

Run 36's sign-off of release 1.3 failed on items that its ECO stage (``flow/eco.tcl``) leaves by construction:

- hold at 14 line-side BIST command pins of the slot buffers (``A_BIST_REN``, ``A_BIST_ADDR``, -0.049 ns) and
  output hold on ``b_tx`` against ``b_clk_out`` (-0.012 ns), at the fast corner. The ECO repairs hold with both
  corners loaded, where a divided clock mixes the corners' latency, and leaves the forwarded clocks out. A session
  with the fast corner alone on the ECO's own extraction read both figures exactly as sign-off did;
- slew and capacitance on nets that the ECO's hold repair made after its own slew repair ran
  (``u_line_port/dn_data_in[31]``, whose hold buffer legalization carried about 420 um);
- one antenna net (``wire15908/A``, Metal2 ratio 216.23 against 200). Its five diodes stood within 20 um of the
  pin and did not help: the net's Metal2 runs 316 um up the core's east edge beside two macros, and the router
  joined the diodes to the net above Metal2. No row stands beside that run to split it. The input's gate area
  decides the ratio: a ``sg13g2_buf_8`` in place of the ``sg13g2_buf_4`` (gate area 0.7254 against 0.3146 um2)
  passes ``check_antennas``.

The mend is a stage of its own after the ECO (``flow/eco_mend.mk``), so that it reruns without the ECO: the ECO's
result is saved as ``6_1_eco.odb`` under its own stage stamp, and the mend reads it. Its sessions:

- extraction of the ECO's result (``flow/eco_extract.tcl``, phase ``mend``), each corner's capacitance scaled;
- ``flow/eco_mend_design.tcl``, both corners: each cell whose gate pin ``check_antennas`` flags takes the
  smallest larger size of its family that clears the net; slew, capacitance and fanout repair as in the ECO;
  legalization with the locked cells within 5 um of each new or resized cell freed, and hold buffers put back too;
- ``flow/eco_mend_hold.tcl``, the fast corner alone, with hold timed against ``tdm_bclk_out`` and ``b_clk_out``:
  hold repair to the ECO's margin, 0.1 ns;
- ``flow/eco_mend_route.tcl`` (at ``9094162``; no longer in the tree): the edited nets get new guides, every signal net is routed again along its guides
  (as the ECO does), then two diode rounds;
- ``flow/eco_mend_finish.tcl``: the resize again for nets that the diodes leave, the fill cells, ``6_1_fill.odb``;
- extraction and a fast-corner hold report of the result.

Trials
------

On run 36's build, before ``233098b``, the sessions were tried in turn:

- legalization with every unedited cell locked failed on a resized register (DPL-0036); the mend now frees the
  locked cells within 5 um of each new or resized cell first (488 in the design session);
- a buffer halfway along ``wire15908``'s net, in place of the resize, was carried 155 um by legalization, to 15 um
  from the pin, since no row stands in the 40 um channel between the macros there;
- routing the edited nets alone, among the ECO's kept wires: 0 markers after 37 minutes (one worker took 25 of
  them), and three diode rounds cleared the three antenna nets of the new routes, but the 40 nets that the mend's
  earlier sessions had made were left unrouted: the incremental global router gives such a net no guides. The
  route session now makes those nets again in its own session, under their names and with their pins, and they
  got guides in a probe.

Run 37
------

Run 37 reads run 36's ECO result (``6_1_eco.odb``, the ECO stage at ``58d2a20``; the ECO's procedures moved to
``flow/eco_procs.tcl`` in ``233098b`` without a change of effect, and the stage stamp was carried over by hand).

- Extraction: setup +0.225 ns; the fast corner alone reads hold -0.049 ns (54 endpoints under 0.05 ns, 141 under
  0.1 ns).
- Design session at ``51ccfdf``: ``wire15908`` to ``sg13g2_buf_8`` clears its antenna net; slew and capacitance
  repair (with the flow's margins, 105 slew and 25 capacitance items) resized 31 cells and added 8 buffers; four
  repair buffers were carried 14 to 105 um by legalization (``u_core/wire16986`` 105.4 um, no room nearer).
- Routing the edited nets alone (``51ccfdf``): the detailed router's sixth iteration ran 75 minutes on one worker
  and ended at 70 markers, and the seventh stalled again; stopped after 100 minutes. ``9c38c46`` makes the whole
  route the stage's setting.
- Hold session at ``9c38c46``'s setting (margin 0.1 ns): 100 endpoints under the margin, 100 hold buffers; 22
  buffers carried over 20 um were put back with 746 locked cells freed; 721 nets edited.
- Whole route: 0 markers after 37 minutes (the ninth iteration took 5). The new routes had 13 antenna nets; the
  first diode round left 1, and the second, whose detailed route took 19 minutes, left 2.
- Finish session: ``u_framer_a/fanout8060`` to ``sg13g2_buf_2`` clears one; no larger ``sg13g2_a221oi`` clears
  ``u_slot_dn/u_bist_b/_51_`` pin ``C1``. Its detailed route of the two nets (the router's own passes over the
  chip, 1,498 markers at first) ended at 0 markers, and ``check_antennas`` then read 4 antenna nets, all clock
  nets (``clknet_leaf_14_core_clk_core``, ``clknet_2_1_0_core_clk_core``, ``clknet_2_2_0_b_clk_core``,
  ``clknet_3_5_0_u_core/u_mbist_line/bist_clk``), none of which the two rounds before had flagged. The route
  session's database was written with an error after ``write_db`` that names only ``FLW`` (not understood); the
  finish session read it without complaint.
- Extraction of the result: setup +0.224 ns. The fast corner alone: hold -0.020 ns at ``u_slot_dn``
  ``A_DIN[7]`` and 8 more ``A_DIN`` pins of that macro under 0, 360 endpoints under 0.1 ns; ``b_tx`` +0.300 ns
  against ``b_clk_out`` (run 36: -0.012). The whole route moved hold by more than the 0.1 ns margin at those pins.

The hold, route and finish sessions ran by hand with the make target's commands, in a folder beside run 37's
build, and their databases were carried into it; the final report, GDS, seal ring and fill and the sign-off
target then ran from make.

Sign-off
--------

``make signoff`` on run 37's build (``signoff run signoff/kenora.toml``, sign-off version 1.6d), excerpt::

  OPEN  antenna      0 of 1 items passed
        fail nets: 4 nets break an antenna rule: clknet_leaf_14_core_clk_core on Metal4 (ratio 211.30),
             clknet_2_1_0_core_clk_core on Metal4 (213.87), clknet_2_2_0_b_clk_core on Metal4 (239.26) and 1 more
  FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 368 of 53095 loaded nets have no or partial parasitics (unrouted or open?):
             a_clk_core, core_clk_core, tdm_bclk_core, ... and 363 more
  FAIL  electrical   28 of 30 items passed
        fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row
        fail pending/capacitance/*/*: nothing fails under the pending row
  FAIL  slack        60 of 64 items passed
        fail pending/output_hold/*/fast_1p32V_m40C: nothing fails under the pending row
        fail hold/func/fast_1p32V_m40C: -0.019597 ns, u_core/u_line_port/dn_data_in[7]$_DFF_PN0_/Q to
             u_core/u_slot_dn/u_macro/A_DIN[7]; 9 of 21187 endpoints miss (also shift and bist)
  FAIL  routing      3 of 14 items passed
        fail opens: 368 of 53129 signal nets open: clknet_2_0_0_pdm_clk_0_core_regs, ... and 363 more
        fail rules/Metal_Spacing/Metal2: 2568; Metal3: 463; Metal4: 61; Metal5: 4
        fail rules/Min_Area/Metal2: 254; Metal3: 304; Metal4: 53
  FAIL  drc          3 of 11 items passed
        fail rule/M2.b: 2161; rule/M2.e: 661; rule/M3.b: 408; ...
  FAIL  lvs          25 of 26 items passed
        fail opens: 368 opens: clknet_4_4_0_u_core/gen_column[0].u_column/datapath_clk is in 2 pieces, ...
  SIGNOFF FAIL kenora (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, slack, electrical;
  open: antenna; not applicable: frozen, rebuilt, levels, faults, record

The open nets are clock nets (the clock roots ``a_clk_core``, ``core_clk_core`` and ``tdm_bclk_core`` among them)
and the markers lie on clock nets nearly all, as in run 11, whose kept wires had passed through an extraction.
Here no session that wrote a database extracted, and the mend's route session ended at 0 markers in the
router's own check; the route session's write ended with an error that names only ``FLW``, and the finish
session's detailed route followed. Which of them left the clock wiring so is not found. Every net with two pins
or more holds a wire in the route session's and the finish session's databases, as in the ECO's, so the opens
are breaks inside wires, not nets left unrouted. One difference from the ECO stands out: the ECO starts the
incremental global route before its edits and takes the wires out after them, where the mend's route session
takes every wire out first and then starts it; this was not tried either way. With open clock nets,
the slack, power and IR figures of this run are not to be trusted, and the empty slew and capacitance items are
no pass. The checks that passed include lock, design, structure, placement, bench, grid, corners, crossings,
coverage, equivalence, clocks, constraints, IR, power, gate-level runs (24 of 24) and mutants. The run's figures
were not recorded in ``runs/signoff.csv``, which keeps run 36's.

Outcome
-------

Run 37 is not a candidate, and ``make final`` no longer runs the mend: main builds run 36's layout again
(``make final`` at ``eef41f3`` on run 36's build, from its ECO result, ran to the GDS; sign-off was not run on
it again).
The mend's scripts stay in the tree (flow target ``kenora-eco-mend``, at ``9c38c46``). What its own views showed,
before the damage is understood:

- the fast-corner hold repair with the forwarded clocks timed cleared ``b_tx`` (+0.300 ns) and the line-side
  ``A_BIST`` pins; a whole new route then moved hold by more than 0.1 ns at nine ``u_slot_dn`` ``A_DIN`` pins;
- the larger gate cleared ``wire15908``'s antenna net, which diodes never did; a later reroute made new antenna
  nets (clock nets, Metal4) that neither diodes nor the resize reached;
- routing only the edited nets among the kept wires stalled in the detailed router's guide-tile iterations.

Not done: a probe of the route session's database for the clock nets' wiring before the finish session, and a
mend that adds hold delay only on the pins where sign-off reads a miss, with no whole new route.
