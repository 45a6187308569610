Runs 23 to 25: release 1.1, the functional ECO on release 1.0's routed database
===============================================================================

**Release 1.1 is not built yet.** Run 25 built the ECO from an empty ECO build folder to its hand-off views, and
its sign-off command printed::

  SIGNOFF FAIL kenora-eco (not signed off): 22 passed; failed: gatesim, equiv, rtl, routing, drc, lvs, clocks, electrical; not applicable: rebuilt, levels, faults, record

The failures have four causes, found below (Run 25's sign-off): the patch copied wrong logic into cones of
the line port and the core BIST controller; the routing session did not see the held nets' patches; the
placement step's repair left one net over its capacitance limit; and the new synchronizer's clock pin is over
the clock slew limit. The first two are fixed in the scripts after run 25, the first
checked on the patched database alone (equivalence passes); ``0d63ce8`` adds margins to the placement step's
repair for the third. No ECO has run through sign-off with them. The release run and the kit's extra DRC rules on release 1.1's GDS have
not run, since no GDS of release 1.1 is fit to release.

Release 1.1 holds off the line side's functional accesses to port A of the slot buffers while memory BIST
runs, so that slots may be assigned at any time during BIST and ``bist_fail`` stays low on good macros
(specification, Memory BIST, Port A hold; design review, D1 and E1 to E4). It is built as an ECO on release
1.0's final database: ``make signoff-eco`` applies the patches in ``eco/`` to a copy of the sources,
resynthesises them with the flow's settings, copies the logic that differs into release 1.0's routed chip,
places only the new cells with every other cell locked, routes only the nets that it edits with every other wire
held, and then fills, reports, streams the chip with its seal ring and fill, writes the hand-off views and runs
the sign-off command and the project's own checks.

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

Next
----

Done after run 25: the patch's source guard (``bc69339``, equivalence of the patched database passes), goals
derived again from its patch (162 cells added, 130 removed, 274 nets edited: ceilings 190, 130 and 501), and
margins in the placement step's repair (``0d63ce8``). Still to do: the new registers' clock leaf, a decision on the three unscanned flops (a scan twin stitched at a chain's end, or an item in
``signoff/pending`` with its reason); then a new run from an empty ECO build folder, its release run, and the
kit's extra DRC rules on its GDS (``make eco-extra-rules``). The extra rules were started on run 25's GDS
at 09:17 and stopped at about 09:40, since that layout is not released; they have no result.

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

``runs/r25_eco_routed.png`` is run 25's final database as the flow target ``kenora-image`` drew it
(``build/eco/routed.png``, written by ``make eco``), scaled to 800 pixels wide with ImageMagick's ``convert
-resize 800x``. At this scale it cannot be told from release 1.0's picture: the ECO's 120 cells and 284 routed
nets are spread over the core, and run 25 is a failed build, kept for the record only.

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
