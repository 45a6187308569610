Runs 23 to 28: release 1.1, the functional ECO on release 1.0's routed database
===============================================================================

**Release 1.1 is run 28**: ``make signoff-eco`` from an empty ECO build folder at ``984f302``, beside run 23's
build of release 1.0, on ten threads from 13:47 to 14:38. Its sign-off command printed::

  SIGNOFF OPEN kenora-eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

and its release run (``signoff run signoff/kenora_eco.toml --release`` on the same build at ``8bbc413``, which
adds run 28's recorded figures to ``runs/signoff.csv``; 14:38 to 14:57 on nine threads)::

  SIGNOFF FAIL kenora-eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

The one item open, and in the release run the one failed, is the command's own ``routing:top_layer`` (tool row
``kenora-eco:routing:top_layer``), as in release 1.0; the release run compared all 21 recorded figures (record,
21 of 21). Runs 24 and 25 failed (below, Run 25's sign-off); run 26 stopped at the frozen table's check; run 27
passed sign-off but for the tool row, with setup cut to +0.024 ns by two weak repair buffers, which
``984f302`` bars (Run 27).

Release 1.1 holds off the line side's functional accesses to port A of the slot buffers while memory BIST
runs, so that slots may be assigned at any time during BIST and ``bist_fail`` stays low on good macros
(specification, Memory BIST, Port A hold; design review, D1 and E1 to E4). It is built as an ECO on release
1.0's final database: ``make signoff-eco`` applies the patches in ``eco/`` to a copy of the sources,
resynthesises them with the flow's settings, copies the logic that differs into release 1.0's routed chip,
places only the new cells with every other cell locked, routes only the nets that it edits with every other wire
held, and then fills, reports, streams the chip with its seal ring and fill, writes the hand-off views and runs
the sign-off command and the project's own checks.

Run 28: release 1.1
-------------------

``make signoff-eco`` at ``984f302`` from an empty ``build/eco``: synthesis of the patched sources 13:47 to
13:48, patch 7 s, placement 2.6 min, routing 13.9 min (rounds of 3.0, 2.4, 4.1 and 4.4 min), finish 12 s, final
report and GDS 2.2 min, the frozen table's check, seal ring and fill 10.8 min, hand-off views 3.9 min, and the
sign-off command with the own checks beside it 17 min (14:21 to 14:38). The frozen table is the one committed
at ``b3927e6`` from run 27's lists; the patch, and so the table, are the same, and the check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
   * - changed endpoints
     - 42: those of run 25 and the cones that the source guard now copies in full
   * - cells added by the patch
     - 162, of them 3 registers as scan flops (``sg13g2_sdfrbpq_1``: ``port_a_idle`` and both stages of
       ``u_bist_hold_sync``)
   * - clock leaves and scan links of the new registers
     - ``port_a_idle`` on ``clknet_leaf_229_b_clk_core_regs``, in chain 2 between
       ``u_framer_b/insert_shift[25]`` and ``u_scheduler/up_slot_count[0]``; ``u_bist_hold_sync`` ``stage1`` and
       ``q`` on ``clknet_leaf_312_core_clk_core_regs``, in chain 6 between ``u_core_por_sync/stage1`` and
       ``stage2``, in that order
   * - cells removed
     - 130 (logic left without a load)
   * - nets edited
     - 279
   * - repair buffers
     - 5 in 4 nets (1 slew and 4 fanout violations), none of ``sg13g2_buf_1``, ``buf_2`` or the delay cells
   * - routing
     - 284 edited nets; rounds 0 to 3 with 126, 1, 0 and 0 markers, releasing 48, 1 and 1 held nets (50 in
       all, 10 of them clock tree nets); after round 2 the antenna repair (7 nets, 10 pins over the rule) left
       3 markers against ``clknet_1_1_0_b_clk_core_regs``, which round 3 released; 22 diodes; 53,361 held nets
       unchanged, shape for shape
   * - fill
     - 287 fill cells gave way to new cells, and the finish step placed 441

Tool lines::

  eco_patch: u_core/port_a_idle$_DFF_PN0_ clocked by clknet_leaf_229_b_clk_core_regs, chain 2 between u_core/u_framer_b/insert_shift\[25\]$_DFFE_PN0P_ and u_core/u_scheduler/up_slot_count\[0\]$_DFFE_PN0P_
  eco_patch: u_core/u_bist_hold_sync/q$_DFF_PN0_ clocked by clknet_leaf_312_core_clk_core_regs, chain 6 between u_core/u_clock_reset/u_core_por_sync/stage1$_DFF_PN0_ and u_core/u_clock_reset/u_core_por_sync/stage2$_DFF_PN0_
  eco_patch: u_core/u_bist_hold_sync/stage1$_DFF_PN0_ clocked by clknet_leaf_312_core_clk_core_regs, chain 6 between u_core/u_clock_reset/u_core_por_sync/stage1$_DFF_PN0_ and u_core/u_bist_hold_sync/q$_DFF_PN0_
  eco_patch: 42 changed endpoints, 162 cells added, 130 removed, 279 nets edited
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0035] Found 4 fanout violations.
  [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
  eco_place: 167 new or resized cells placed, 287 fill cells removed, 0 start cells moved
  eco_route: 53411 nets held, 284 to route
  eco_route: round 0, 126 markers
  eco_route: 53363 nets held, 332 to route
  eco_route: round 1, 1 markers
  eco_route: 53362 nets held, 333 to route
  eco_route: round 2, 0 markers
  [INFO ANT-0002] Found 7 net violations.
  [INFO ANT-0001] Found 10 pin violations.
  eco_route: 3 markers after antenna repair; 1 held nets released for round 3: clknet_1_1_0_b_clk_core_regs
  eco_route: 53361 nets held, 334 to route
  eco_route: round 3, 0 markers
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  eco_route: 1 rounds of antenna repair, 22 diodes
  eco_route: 284 edited and 50 released nets routed, 53361 held nets unchanged
  eco_finish: 441 fill cells placed
  supplies: every supply pin is on a net
  supplies: every core supply pad has its own joint onto its ring
  eco_frozen: signoff/kenora_eco_frozen.toml matches the ECO's lists

Frozen check and goals: the frozen check passed 7 of 7 items (ports, pins, pin order, outline, placement and
clock tree: 0 changes outside the 130 removed cells and 3 new registers of ``except``, and no listed name that
matches no change). The goals (``signoff/kenora_eco_common.toml``, derived from the patch in its comments and
in Goals of run 28 below) passed 7 of 7:

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - goal
     - derivation
   * - cells_moved
     - 0
     - at most 0
     - every start cell is locked through placement
   * - cells_added
     - 167
     - at most 190
     - the patch's 162 cells, and up to one repair buffer for every ten edited nets (28); fill and antenna
       diodes are not counted as cells by the comparison
   * - cells_removed
     - 130
     - at most 130
     - the patch's 130 removed cells alone
   * - nets_rerouted
     - 464
     - at most 507
     - changed, new and removed wires: the 279 edited nets, the 130 nets of the removed cells, one net for each
       repair buffer allowed (28), and held nets released by the routing rounds, up to a quarter of the edited
       nets (70)
   * - cells_resized
     - 0
     - -
     - -

Slack per mode and corner, sign-off's extraction of each database (release 1.0 from run 23's report, release
1.1 from run 28's; table written by ``flow/eco_slack_table.py`` from the two reports):

.. list-table:: Worst slack in ns, sign-off's extraction, release 1.0 (run 23) and release 1.1 (run 28)
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func
     - slow_1p08V_125C
     - +0.222
     - +0.221
     - +0.273
     - +0.277
   * - func
     - typ_1p20V_25C
     - +3.053
     - +3.049
     - +0.161
     - +0.161
   * - func
     - fast_1p32V_m40C
     - +4.631
     - +4.630
     - +0.079
     - +0.079
   * - bist
     - slow_1p08V_125C
     - +0.222
     - +0.221
     - +0.273
     - +0.277
   * - bist
     - typ_1p20V_25C
     - +3.053
     - +3.049
     - +0.161
     - +0.161
   * - bist
     - fast_1p32V_m40C
     - +4.631
     - +4.630
     - +0.079
     - +0.079
   * - shift
     - slow_1p08V_125C
     - +1.586
     - +1.574
     - +0.258
     - +0.248
   * - shift
     - typ_1p20V_25C
     - +5.398
     - +5.391
     - +0.156
     - +0.150
   * - shift
     - fast_1p32V_m40C
     - +7.437
     - +7.432
     - +0.079
     - +0.079

Worst setup path of run 28, ``func`` at the slow corner (excerpt of the sign-off command's
``timing/func/slow_1p08V_125C/setup.rpt``, clock tree buffers left out)::

  Startpoint: u_core/u_slot_dn/u_macro
  Endpoint: u_core/u_core_engine/tdm_tx_data[28]$_DFF_PN0_
  Fanout       Cap      Slew     Delay      Time   Description
                      0.0425    0.0003    2.1579 ^ u_core/u_slot_dn/u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
       3   35.0483    0.1152    5.6237    7.7816 ^ u_core/u_slot_dn/u_macro/B_DOUT[28] (RM_IHPSG13_2P_256x32_c2_bm_bist)
       1  185.3008    0.5976    0.5913    8.3729 ^ u_core/u_core_engine/_3563_/X (sg13g2_mux2_2)
       1   13.0782    0.1128    0.4067    8.7797 ^ u_core/u_core_engine/_3564_/X (sg13g2_and2_1)
                      0.1128    0.0012    8.7809 ^ u_core/u_core_engine/tdm_tx_data[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                          8.7809   data arrival time
                                          9.0021   data required time
                                          0.2212   slack (MET)

The worst setup path of release 1.1 is release 1.0's (``u_slot_dn`` ``B_DOUT[28]`` to
``u_core_engine/tdm_tx_data[28]``, +0.221 ns against +0.222); the new logic's worst, the core BIST start into
``u_mbist_core``, is not among the five worst paths of ``core_clk`` in the report (the fifth reads +0.288 ns). Clock pin slew 111.29 ps at the
typical corner (0 of 9,953 pins over), 93.77 mW in the peak window (run 23: 93.73), static drop 0.42% on VDD
and 0.37% on VSS, current density 0.952 at 1.25 times (no segment over the limit).

Read from the sign-off command's log: every check but ``routing`` passed, among them equivalence (6 of 6,
``scan_en`` and ``test_mode`` at 0), the RTL comparison, the gate-level bench (24 of 24, ``test=bist`` with four
extract slots written during BIST among them), bench (16 of 16), coverage, mutants (13 and 27 survive), clocks
(27 of 27), electrical (28 of 28), crossings (19 of 19), slack (63 of 63), antenna, DRC (3 of 3) and LVS (26 of
26). ``routing:top_layer`` counts the same 34 ports on the bond pads' TopMetal2 as release 1.0. The own checks
passed: scan shift (``SCAN PASS: 8 chains, 2554 shift cycles``; chains 2 and 6 hold 1,244 and 1,245 flops),
four-state, BIST faults (``BIST_FAULT PASS: 918 runs``), clock trunks (0 of 567 short), floorplan (51.5% of the
free area) and current density (``PASS: em_ratio 0.952``). Every hand-off view passed its check. The
``--record`` rows of run 28 are the ``kenora-eco`` rows of ``runs/signoff.csv``.

Release run and the kit's extra rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run (top of this record) passed every check but ``routing`` and compared all 21 recorded figures
with ``runs/signoff.csv`` (record, 21 of 21); its DRC ran the main rules and density alone, as a release of
over 10,000 cells does (591 KLayout rules and density).

The kit's extra rules then ran once on release 1.1's GDS, through the sign-off command with ``extra_rules`` on
for that run alone (``signoff/kenora_eco_extra.toml``, which ``make eco-extra-rules`` runs; here ``signoff run
signoff/kenora_eco_extra.toml --only drc -j 5 --out build/signoff/kenora-eco-extra`` on run 28's build at
``8bbc413``, beside the release run, from 14:39 to 15:21). The DRC check passed, 3 of 3 items: 0 shapes of the
database missing from the GDS, 0 cells differing, and ``ran 863 KLayout rules, density`` with no marker
outside the kit's black boxes (the 935 markers where a bond pad meets its I/O cell are not counted, as in every
DRC run of the project). The check took 2,541 s (42 minutes) on five threads. ``make signoff`` and ``make
signoff-eco`` keep ``extra_rules`` off. Before this run the extra rules had run only on run 05's layout.

Goals of run 28
~~~~~~~~~~~~~~~

The ceilings are derived from the patch alone, before placement: 162 cells added, 130 removed and 279 nets
edited (``eco_1_patch.json``), as written in the goals' comments. Placement may add repair buffers, at most
one for every ten edited nets; each adds a net. The routing rounds may release held nets that meet the new
wires in the router's markers, up to a quarter of the edited nets. Run 28 used 5 of the 28 buffers and 50 of
the 70 released nets.

What ran
--------

- **Run 23** is ``make signoff`` from an empty build folder at ``1622bdb``, on ten threads from 05:43 to 08:02.
  It rebuilt release 1.0 with every figure of runs 21 and 22 (setup +0.222 ns, hold +0.079 ns, clock pin slew
  111.0 ps, 93.73 mW, drop 0.42%, current density 0.952), and the sign-off command printed the same verdict,
  with the lock check run this time (2 of 2 items)::

    SIGNOFF OPEN kenora (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

  Every own check and every hand-off view passed. The ``routing:top_layer`` tool row was tried again and
  counts the same 34 ports. ``runs/signoff.csv`` was left unchanged by its ``--record``.
- **Run 24** was the first ECO build, from an empty ``build/eco`` beside a copy of run 23's build folder, taken
  once run 23's GDS stage had ended (the copy's ``6_final.odb`` is the frozen table's start). It ran at
  ``451a79d`` to ``fbb36b8`` on ten threads from 07:42. Its layout stage ended at 08:00, and the hand-off
  constraints check then failed: ``check_setup`` found combinational loops through three new buffers
  (``eco11_cell_32``, ``eco11_cell_118``, ``eco11_cell_122``) whose input and output were one net. The patch had
  given each new cell's outputs their nets before realizing its inputs, and a buffer's input has its output's
  value, so the input took the buffer's own output net. ``9fdafea`` realizes a logic cell's inputs first, keeps
  the old order for registers (so that a cone may loop back through one), and makes the patch fail on any path
  through logic cells alone from a new cell back to itself; ``flow/eco_patch.py --check-loops`` reads a patched
  database back for the same check, and fails on run 24's patch with ``FAIL: eco_patch combinational loop
  through eco11_cell_32 and eco11_cell_32``. Run 24's other figures are left out below.
- **Run 25** is release 1.1's build, from an empty ``build/eco`` beside the same copy of run 23's build. Its first
  try at ``9fdafea`` (08:25 to 08:46) was stopped in its last routing round: after antenna repair the router's
  rerun kept 4 markers from its 4th iteration to its 60th, three minutes an iteration, each a diode wire of
  ``u_core/net11633`` against a held clock net. ``a536076`` releases the held nets in such markers for one more
  round, as the routing rounds do, and caps the rerun at six iterations (sixteen in the last round). The build
  folder was emptied, and ``make eco`` ran at ``a536076`` from 08:46 to 09:06 through the layout stage, which
  ended at the frozen table's check, as it must while the committed table is not this layout's: the table is
  generated from the layout stage's lists (``flow/eco_frozen.py``). ``0fff583`` commits the table from run 25's
  lists, and ``make signoff-eco`` went on at that commit from 09:06 to 09:39: the check, the seal ring and fill, the
  hand-off views, the sign-off command and the project's own checks. No layout input differs between the two
  commits, so no earlier stage ran again.

The patch
---------

``eco/rtl.patch`` changes ``rtl/kenora_core.sv`` and ``rtl/slot_line_port.sv``: the flop ``port_a_idle`` on
``line_clk`` and ``line_por_n``, the hold ``port_a_hold = bist_en_line | port_a_idle`` into the line port, the
synchronizer ``u_bist_hold_sync`` on ``core_clk`` and ``core_por_n``, and the core BIST start
``bist_en_core & port_a_idle_core``; in the line port, the port A enables stay low and the row flags of insert
reads are cleared while the hold is high. ``eco/tb.patch`` turns the D1 step of ``test=bist`` around (four
extract slots written during BIST, ``bist_fail`` must stay low), adds the steps for the review's findings E1 and
E2, and runs the BIST fault simulation with slot traffic in 139 of its 918 runs. It also adds a chip reset with
``a_clk`` stopped during BIST: mutant 24 of the sign-off command (``u_core.port_a_idle is never reset``) had
survived every run of the patched bench, and this step catches it: the mutants check of the patched bench
(``make ci-eco-function``) now leaves 13 and 27 alive; release 1.0's bench leaves 13, 17 and 27 on its
RTL, and the patched bench catches 17. On RTL with that reset
taken out by hand, ``bist_done`` rose on the 2,575th ``a_clk`` edge after the clock returned, where the
specification gives about 3,523 and the bench allows 3,519 to 3,527.

``flow/eco_patch.py`` compared every input pin of the resynthesised netlist's registers, macros and pads with
release 1.0's database by random signatures over the cells' functions (``scan_en`` and ``test_mode`` held low):

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
   * - changed endpoints
     - 36: the port enables of the six column BIST stages and of both port B BIST stages, the line port's
       ``dn_enable``, ``up_enable``, ``dn_row_valid``, ``up_row_valid`` and ``row_valid[0]`` to ``[7]``, and 14
       registers of ``u_mbist_core`` (address, enables, state, done, drain count, second operation)
   * - cells added
     - 115, of them 3 registers (``sg13g2_dfrbpq_1``: ``port_a_idle`` and both stages of ``u_bist_hold_sync``),
       no scan flop
   * - cells removed
     - 83 (logic left without a load)
   * - nets edited
     - 234

Placement (``flow/eco_place.tcl``): ``repair_design`` on the edited nets alone, every other net dont_touch,
found 1 slew and 4 fanout violations and inserted 5 buffers in 4 nets. The 120 new cells went into the nearest
runs of fill wide enough, 203 fill cells gave way, and every other cell was locked through
``detailed_placement``: max displacement 0.2 um, 0 start cells moved.

Routing (``flow/eco_route.py``), each round a session of its own, with every routed net held as special wires:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - markers
     - held nets released for the next round
   * - 0 (six iterations)
     - 239 edited
     - 106
     - 40, of them 12 clock tree nets (leaf and branch nets of ``b_clk_core_regs``, ``core_clk_core_regs`` and
       column 0's ``datapath_clk``)
   * - 1 (six iterations)
     - 239 edited, 40 released
     - 2
     - 3
   * - 2 (six iterations)
     - 239 edited, 43 released
     - 0; after antenna repair (6 nets, 9 pins over the rule) 4
     - 2, both on ``core_clk``'s tree (``clknet_2_1_0_core_clk_core_regs``, a trunk, and
       ``clknet_7_126__leaf_core_clk_core_regs``), in Metal2 spacing markers against the diode wires of
       ``u_core/net11633``
   * - 3 (to the router's end; antenna rerun sixteen iterations)
     - 239 edited, 45 released
     - 0; after antenna repair 0
     - -

In the last round ``check_antennas`` found 6 nets and 9 pins over the rule; one round of ``repair_antennas`` with
fill removed and every cell locked added 23 diodes, and the router's rerun left 0 markers and 0 antenna
violations. The wires of the 284 routed nets and the 23 diodes were copied into a fresh copy of the placed
database (33 more fill cells gave way to the diodes). Each copy gives its source's shapes, and the wires of the
53,411 held nets are unchanged, shape for shape. Of the 45 released nets, 13 belong to clock trees; their cells,
places and sinks are unchanged (frozen check, clock tree), and the clock trunk check below reads their width.
``flow/eco_finish.tcl`` found no antenna violation and no unrouted net, placed 356 fill cells, and passed the
supply check (every supply pin on a net, every core supply pad with its own joint) and ``check_placement``.

Times: synthesis 1 min, patch 6 s, placement 2 min, routing 13 min (rounds of 2.4, 2.0, 4.2 and 4.3 min),
finish 12 s, final report and GDS 2.3 min, seal ring and fill 10 min, hand-off views 5 min, and the sign-off
command with the own checks beside it 17 min (09:22 to 09:39).

Tool lines
----------

::

  eco_patch: 36 changed endpoints, 115 cells added, 83 removed, 234 nets edited
  [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
  eco_place: 120 new or resized cells placed, 203 fill cells removed, 0 start cells moved
  eco_route: 53456 nets held, 239 to route
  eco_route: round 0, 106 markers
  eco_route: 53416 nets held, 279 to route
  eco_route: round 1, 3 markers
  eco_route: 53413 nets held, 282 to route
  eco_route: round 2, 0 markers
  [INFO ANT-0002] Found 6 net violations.
  [INFO ANT-0001] Found 9 pin violations.
  eco_route: 4 markers after antenna repair; 2 held nets released for round 3: clknet_2_1_0_core_clk_core_regs clknet_7_126__leaf_core_clk_core_regs
  eco_route: 53411 nets held, 284 to route
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  eco_route: 1 rounds of antenna repair, 23 diodes
  eco_route: 239 edited and 45 released nets routed, 53411 held nets unchanged
  eco_finish: 356 fill cells placed
  supplies: every supply pin is on a net
  supplies: every core supply pad has its own joint onto its ring

The routers' only warnings were DRT-0349 (LEF58_ENCLOSURE without a cut class, skipped on ten cut layers, as in
every routing run of the project) and GRT-0300.

Frozen check and goals
----------------------

The frozen check passed, 7 of 7 items: ports, pins, pin order, outline, placement and clock tree unchanged, with
83 removed cells and 3 new registers listed under ``except``, and every listed name matching a change. Its
figures and the goals of ``signoff/kenora_eco_common.toml`` (7 of 7 passed, with the three goals of the locked
limits):

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
     - goal
     - derivation
   * - cells_moved
     - 0
     - at most 0
     - every start cell is locked through placement
   * - cells_added
     - 120
     - at most 139
     - the patch's 115 cells, and up to one repair buffer for every ten edited nets (24); fill and antenna
       diodes are not counted as cells by the comparison
   * - cells_removed
     - 83
     - at most 83
     - the patch's 83 removed cells alone
   * - nets_rerouted
     - 366
     - at most 400
     - the comparison counts changed, new and removed wires: the 234 edited nets, the 83 nets of the removed
       cells, one net for each repair buffer allowed (24), and held nets released by the routing rounds, up to a
       quarter of the edited nets (59). Run 25 routed 239 edited and 45 released nets
   * - cells_resized
     - 0
     - -
     - -

These goals were derived from run 25's patch. The patch after run 25 (below) adds 162 cells, removes 130 and
edits 274 nets, and ``bc69339`` derives the ceilings again from it in the same way: 190, 130 and 501.


Slack before and after
----------------------

Setup and hold per mode and corner, from the figures of the sign-off command's reports of runs 23 and 25
(sign-off's own extraction of each database). Run 25's figures are of a netlist that fails equivalence, so
they say how far the new routes moved timing, not what release 1.1 will give.

.. list-table:: Worst slack in ns, sign-off's extraction, release 1.0 (run 23) and release 1.1 (run 25)
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func
     - slow_1p08V_125C
     - +0.222
     - +0.222
     - +0.273
     - +0.264
   * - func
     - typ_1p20V_25C
     - +3.053
     - +3.053
     - +0.161
     - +0.147
   * - func
     - fast_1p32V_m40C
     - +4.631
     - +4.631
     - +0.079
     - +0.043
   * - bist
     - slow_1p08V_125C
     - +0.222
     - +0.222
     - +0.273
     - +0.264
   * - bist
     - typ_1p20V_25C
     - +3.053
     - +3.053
     - +0.161
     - +0.147
   * - bist
     - fast_1p32V_m40C
     - +4.631
     - +4.631
     - +0.079
     - +0.043
   * - shift
     - slow_1p08V_125C
     - +1.586
     - +1.574
     - +0.258
     - +0.244
   * - shift
     - typ_1p20V_25C
     - +5.398
     - +5.388
     - +0.156
     - +0.146
   * - shift
     - fast_1p32V_m40C
     - +7.437
     - +7.431
     - +0.079
     - +0.043

Power in the peak window read 93.78 mW (run 23: 93.73 mW) and the static drop 0.42%, as before; current density
0.952, unchanged.

Run 25's sign-off
-----------------

Read from the sign-off command's log of run 25 and the own checks' log:

- **equiv**: 16 of 9,949 registers' next states differ from the resynthesised netlist (``dn_row_valid``,
  ``up_row_valid``, ``address[0]`` to ``[7]``, ``element[0]`` to ``[2]``, ``done``, ``drain_count[2]`` and
  ``state[1]`` of ``u_mbist_core``); **rtl**: 3 differ from the RTL (``dn_row_valid``, ``up_row_valid``,
  ``address[4]``); **gatesim**: ``test=bist`` fails on the final netlist from every start (``BIST started
  again: bist_done not 1 within 4000 a_clk edges``, the D3 step), the other 23 runs pass. Cause: the patch
  matches nets by 256 random bits of simulation, and a function that needs many inputs at one value (a state
  decode) read as all zero, equal to a constant or an unrelated net, so endpoints whose next state changed only
  there were not found, and copied cones took such nets as inputs. ``6ed7b25`` gives each source 4,096 bits in
  eight blocks with biased probabilities. Its patch finds 42 changed endpoints (36 before) and adds 162 cells;
  sign-off's equivalence check of that patched database alone (``signoff run signoff/kenora_eco.toml --only
  equiv`` with ``results`` set to a folder holding it and run 25's synthesis) still finds ``dn_row_valid`` and
  ``up_row_valid`` differing (2 of 9,949): the net that the patch reused in ``dn_row_valid``'s cone reads 105
  sources, among them the A framer's slot counters, where the netlist's net reads 16. ``bc69339`` reuses a net
  of the start database only if it reads no source that the netlist's net does not read, and sign-off's
  equivalence check of that patched database alone then passes (6 of 6 items). Simulated signatures and the
  source guard still prove nothing by themselves; sign-off's equivalence check on the built ECO is the proof.
- **routing**, **drc** and **lvs**: 22 Metal2 and 1 Metal4 spacing markers in the router's check, 23 M2.b and 2
  M4.b markers in the kit's DRC, and 2 shorts in LVS (``u_core/bist_en_line`` with ``u_core/net9385``,
  ``eco11_net_79`` with ``u_core/u_framer_a/_0441_``, both on Metal3 at y = 1,948 um), each between a new or
  released wire and a held one. Cause: the routing session held each net's wire as special shapes read by the
  wire path iterator, which gives no shape for the router's patches (RECT entries; the final DEF holds 92,650),
  so those patches were not obstacles and the shape digests did not cover them. ``6ed7b25`` decodes them into
  the held shapes and the digests (858,301 shapes of release 1.0's routed nets read in 5 s). Not yet run
  through routing.
- **electrical**: ``u_core/fanout16188/X``, a buffer of the placement step's repair, drives 362.9 fF at the
  slow corner against the 300 fF limit, in each mode. The repair judged placement estimates; the routed
  net is longer. Not fixed: the placement step needs a capacitance margin, or a repair after routing.
- **clocks**: clock pin slew 160.33 ps at the typical corner (limit 150) on 2 of 9,953 pins, the worst
  ``u_core/u_bist_hold_sync/stage1$_DFF_PN0_/CLK``: the patch hangs the new registers on the nearest clock leaf
  net with the same signal, and that leaf's wire grew. Not fixed.
- **own checks**: the scan shift check fails (``SCAN FAIL: 3 flops without scan``) on the three new flops,
  which are on no chain (specification, Test). Four-state, BIST faults (918 runs), clock trunks (0 of 567
  short, with the released trunk ``clknet_2_1_0_core_clk_core_regs`` among them) and floorplan pass, and the
  current density check passes (0.952).
- Every other check passed, among them frozen, goals, slack (63 of 63), crossings (19 of 19, with
  ``u_bist_hold_sync``), bench, coverage, mutants, antenna, IR and power, and every hand-off view passed its
  check. ``routing:top_layer`` counts the same 34 ports (tool row ``kenora-eco:routing:top_layer``).
  ``runs/signoff.csv`` is not updated from run 25: its ``--record`` rows are of a failed run.

After run 25
------------

Done after run 25: the patch's source guard (``bc69339``, equivalence of the patched database passes), goals
derived again from its patch, and margins in the placement step's repair (``0d63ce8``); then, before run 27,
the new registers' clock leaves and scan stitching (``ada9468``), which closed the clock slew miss and the scan
shift check's three unscanned flops. The extra rules were started on run 25's GDS at 09:17 and stopped at about
09:40, since that layout is not released; they have no result.

Trials
------

Before runs 24 and 25 the ECO's steps ran as trials on run 21's database, in folders lost with that machine.
The first routing step routed every signal net again; the held-wire routing then stopped with a segmentation
fault in ``dbITerm::setAccessPoint`` until the pin access stored by release 1.0's router was dropped in the
session (``25d3fa5``). On the last trial patch the rounds gave 118, 1 and 0 markers, releasing 43 and 1 held
nets, and the finish step then stopped on 4 nets with 5 pins over the antenna rule; the antenna repair in the
routing session (``1622bdb``) is the fix, first run in run 24 (18 diodes).

Layout picture
--------------

``runs/r28_eco_routed.png`` is run 28's final database, release 1.1, as the flow target ``kenora-image`` drew
it (``build/eco/routed.png``, written by ``make eco``), scaled to 800 pixels wide with ImageMagick's ``convert
-resize 800x``. At this scale it cannot be told from release 1.0's picture (``runs/kenora_routed.png``): the
ECO's 167 cells and 334 routed nets are spread over the core.

Run 26
------

``make eco`` from an empty ECO build folder at ``0d63ce8`` (10:24 to 10:42), with the patch's source
guard, the held wires' patches and the repair margins: the patch found 42 changed endpoints and added 162 cells,
removed 130 and edited 274 nets; placement placed 169 new cells (7 repair buffers) with 0 start cells moved;
routing gave 122, 2 and 0 markers in rounds 0 to 2 (49 and 2 held nets released), two rounds of antenna repair
added 15 diodes, every held wire was unchanged shape for shape, including its patches, and the finish step
placed 461 fill cells. The layout stage then stopped at the frozen table's check, since the committed table is
run 25's. The session ended there: the table was not regenerated, and run 26 has no GDS, hand-off views or
sign-off result. The next run starts from an empty ECO build folder, regenerates the table from its lists and
goes on through ``make signoff-eco``.

Run 27
------

``make eco`` from an empty ECO build folder at ``ada9468`` (12:17 to 12:35), then ``make signoff-eco`` at
``b3927e6`` (12:35 to 13:11), which commits the frozen table that ``flow/eco_frozen.py`` wrote from run 27's
lists; no layout input differs between the two commits. ``ada9468`` gives the new registers their scan twins
and their clock and chain from the patch (``flow/eco_patch.py``, Clock leaves and scan chains): each joins a
leaf net of its clock tree that already clocks registers and has room under the fanout limit of 8, and splits
a link of a scan chain between two rising-edge flops on that leaf whose scan input is the first flop's output
(no hold buffer between them), so that the chain keeps one tree per run and the synchronizer's first stage ends
no run. The patched chain list (``scan_chains.txt`` beside the patched database) feeds the ECO's scan check.

::

  eco_patch: u_core/port_a_idle$_DFF_PN0_ clocked by clknet_leaf_229_b_clk_core_regs, chain 2 between u_core/u_framer_b/insert_shift\[25\]$_DFFE_PN0P_ and u_core/u_scheduler/up_slot_count\[0\]$_DFFE_PN0P_
  eco_patch: u_core/u_bist_hold_sync/q$_DFF_PN0_ clocked by clknet_leaf_312_core_clk_core_regs, chain 6 between u_core/u_clock_reset/u_core_por_sync/stage1$_DFF_PN0_ and u_core/u_clock_reset/u_core_por_sync/stage2$_DFF_PN0_
  eco_patch: u_core/u_bist_hold_sync/stage1$_DFF_PN0_ clocked by clknet_leaf_312_core_clk_core_regs, chain 6 between u_core/u_clock_reset/u_core_por_sync/stage1$_DFF_PN0_ and u_core/u_bist_hold_sync/q$_DFF_PN0_
  eco_patch: 42 changed endpoints, 162 cells added, 130 removed, 279 nets edited
  [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
  eco_place: 169 new or resized cells placed, 289 fill cells removed, 0 start cells moved
  eco_route: round 0, 126 markers
  eco_route: round 1, 1 markers
  eco_route: round 2, 0 markers
  eco_route: 2 rounds of antenna repair, 16 diodes
  eco_route: 286 edited and 50 released nets routed, 53361 held nets unchanged
  eco_finish: 443 fill cells placed

Its sign-off command printed::

  SIGNOFF OPEN kenora-eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Every check but the tool row passed: equivalence (6 of 6), RTL comparison, the gate-level bench (24 of 24),
clock pin slew 111.29 ps (0 of 9,953 pins over), electrical (28 of 28), frozen (0 changes outside the list),
goals (169 cells added, 130 removed, 466 nets rerouted, 0 moved), DRC and LVS. The own checks passed, the scan
shift check with 8 chains and 2,554 shift cycles (chain 2 of 1,244 flops, chain 6 of 1,245). But setup fell to
+0.024 ns at the slow corner in ``func`` and ``bist``, on the new logic from ``u_bist_en_core_sync/q`` to
``u_mbist_core/address[5]``: the placement step's repair had split the core BIST start, which reaches the
twelve BIST stages across the die, behind ``fanout16189`` (``sg13g2_buf_2``, 380.6 fF, slew 1.20 ns) and
``fanout16187`` (``sg13g2_buf_1``, 204.5 fF, slew 1.29 ns), where the placement estimate read 180 and 110 fF
and a slack of +1.70 ns. ``984f302`` bars the two smallest buffers and the delay cells from that repair; a trial
of the step on run 27's patch then gave two ``sg13g2_buf_4`` there (estimate +1.94 ns) and 5 buffers in place
of 7. Two earlier trials of the step sized only the new cells for setup, every start cell dont_touch and no
buffer added: at a 0.3 ns margin ``repair_timing`` found no violation (RSZ-0098), and at 1 ns it worked on 435
endpoints, none of them this path, which the estimate read at +1.70 ns, and stopped with RSZ-0062. Neither
trial went into the flow. Run 27 is not the release, and its ``--record`` rows were not committed; run 28, from an empty
ECO build folder at ``984f302``, is.
