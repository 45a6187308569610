Runs
====

One row a run that decided something. Slack figures are at the slow corner in ``func`` unless marked; before
the clock tree they use ideal clocks and wire estimates from placement. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core WNS (ns)
     - core TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - ``9ba635b``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 878,685
     - ``r01_first_synthesis.rst``
   * - 02a
     - ``a81fdb9``
     - placement, core 1,550 um
     - -3.48
     - -
     - not repaired
     - -
     - -
     - 930,090
     - ``r02_first_placements.rst``
   * - 02b
     - ``a81fdb9`` + speed script
     - placement and repair, core 1,700 um
     - -1.79
     - -8.2
     - repaired, ideal clocks
     - -
     - -
     - 1,044,568
     - ``r02_first_placements.rst``
   * - 03
     - ``36d2d01``
     - placement with scan and repair, core 1,700 um
     - -0.081
     - -0.22
     - repaired, ideal clocks
     - -
     - -
     - 1,062,632
     - ``r03_scan_placement.rst``
   * - 04
     - ``36d2d01`` + clock tree hooks
     - clock trees and repair at both corners
     - -0.384
     - -1.20
     - 0.05 ns at fast, ports apart
     - -
     - -
     - 1,191,491
     - ``r04_clock_trees.rst``
   * - 05
     - as 04
     - global and detailed route
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``r05_first_route.rst``
   * - 05b
     - as 04
     - detailed route and antenna repair written, own checks
     - -
     - -
     - -
     - 0
     - 0
     - 1,192,335
     - ``r05_first_route.rst``
   * - 06
     - ``d3d2d73``
     - filled GDS and the whole sign-off run, frozen outline (core 1,780 um)
     - -2.42 (extracted)
     - -35.9
     - -0.21 ns at fast
     - 0
     - 0 router markers; 13,068 deck markers
     - 1,143,023
     - ``r06_frozen_outline.rst``
   * - 07
     - ``a0ec3e4``
     - clock trees with 250 um column bands; stopped at global routing to take run 06's fixes
     - -0.57 (placement estimates)
     - -
     - +0.04 ns at fast
     - 0
     - -
     - -
     - ``r08_column_bands.rst``
   * - 08
     - ``4ff1fd7``
     - filled GDS; sign-off without coverage and mutants
     - -1.09 (extracted)
     - -14.3
     - -0.013 ns at fast; shift recovery -0.53 ns
     - 0
     - 0 router markers; DRC and LVS pass
     - 1,145,171
     - ``r08_column_bands.rst``
   * - 09
     - ``bff10c2``
     - ``make signoff`` from a clean checkout: filled GDS and every sign-off check; verdict OPEN
     - -1.085 (extracted)
     - -14.3
     - -0.013 ns at fast; shift recovery -0.53 ns
     - 0
     - 0 router markers; DRC and LVS pass
     - 1,145,171
     - ``r09_clean_checkout.rst``
   * - 10a
     - first version of ``e5543ac``'s ECO, uncommitted, on run 08's routed database
     - ECO trials keeping the unedited wires, extraction in the same session; stopped in detailed routing
       (DRT-1010, then 380,019 markers in the first pass)
     - -0.868 (ECO's own extraction, before edits)
     - -5.40
     - -0.005 ns before edits
     - 0
     - -
     - -
     - ``r10_eco.rst``
   * - 10
     - ``e5543ac`` on run 08's routed database
     - ECO trial: repair on the extracted database, every wire routed again, filled GDS, sign-off; verdict FAIL
     - -1.013 (extracted)
     - -3.16
     - +0.038 ns at fast; shift recovery met
     - 0
     - 9,590 markers of sign-off's router check; 1 DRC marker; 1 antenna net
     - 1,145,861
     - ``r10_eco.rst``
   * - 11
     - ``18e0139`` on run 08's routed database
     - ECO trial keeping the unedited wires: routed and GDS; sign-off without DRC, LVS, coverage and mutants
     - -0.966 (extracted; 344 nets open)
     - -3.14
     - met at fast; shift recovery -0.82 ns
     - 0
     - 344 open nets and 165 markers of sign-off's router check; 0 antenna; DRC not run
     - -
     - ``r10_eco.rst``
   * - 12
     - ``5b1f90f``
     - ``make signoff`` with repair margins and SRAM read data buffers; lost in detailed routing when the machine
       was replaced
     - -0.341 (global route estimates)
     - -
     - repaired at global route
     - 0
     - -
     - -
     - ``r12_read_data_buffers.rst``
   * - 13
     - ``e292c34`` on run 09's routed database
     - ECO trial routing every signal net again: routed, 0 antenna; lost in its GDS stage when the machine was
       replaced
     - -1.107 (ECO's own extraction)
     - -2.99
     - +0.035 ns (ECO's own extraction)
     - 0
     - 0 router markers
     - -
     - ``r12_read_data_buffers.rst``
   * - 14
     - ``5b1f90f``
     - ``make signoff`` from an empty build folder: filled GDS and every sign-off check; verdict FAIL (grid, IR,
       one density window)
     - -1.134 (extracted)
     - -4.15
     - -0.004 ns at fast; shift recovery -0.144 ns
     - 0
     - 0 router markers; DRC 1 marker (M2Fil.h 24.8%); LVS pass
     - 1,159,195
     - ``r12_read_data_buffers.rst``
   * - 15
     - ``f34ab34`` on run 14's stages up to routing
     - ``make signoff`` with the ECO in the final stage: filled GDS and every sign-off check; verdict FAIL (grid,
       IR, one density window; stale pending rows)
     - -1.084 (extracted)
     - -2.47
     - met at fast; shift recovery met
     - 0
     - 0 router markers; DRC 1 marker (M2Fil.h 24.6%); LVS pass
     - 1,160,594
     - ``r12_read_data_buffers.rst``
   * - 16
     - ``2f04e38``
     - ``make signoff`` from an empty build folder to the filled GDS; every sign-off check but DRC and LVS run on
       its final database: FAIL (setup, clock pin slew, one crossing, stale pending rows); DRC and LVS on its
       filled GDS: no marker, LVS pass
     - -0.321 (extracted)
     - -3.17
     - met in every mode and corner (+0.034 ns)
     - 0
     - 0 router markers; DRC 0 markers; LVS pass
     - 1,175,902
     - ``r16_bist_stage.rst``
   * - 17
     - ``7362383``, final stage and sign-off at ``231be45``
     - ``make signoff`` from an empty build folder to sign-off: FAIL (setup and hold; crossings and clocks only
       on stale pending rows; routing open on its tool row); DRC 0 markers, LVS pass
     - -1.507 (extracted)
     - -275.5
     - -0.000235 ns at fast, 1 endpoint
     - 0
     - 0 router markers; DRC 0 markers; LVS pass
     - 1,174,354
     - ``r17_corner_parasitics.rst``, ``r17_ir_em.rst``
   * - t14
     - ``a6f3498`` and ``1be61fc`` on a copy of run 14's final database
     - supplies of dont_touch cells connected: grid, power and IR sign-off checks, current density; Metal2 fill
       once more and the DRC check
     - -
     - -
     - -
     - -
     - DRC pass (main rules and density)
     - -
     - ``r12_read_data_buffers.rst``
   * - t14h
     - ``6d2680a`` on a copy of run 14's placement
     - tree stage with hold repaired at the fast corner alone and setup at the slow corner alone
     - -0.077
     - -0.12
     - met at fast, every mode (+0.049)
     - -
     - -
     - -
     - ``t14_hold_fast_corner.rst``
   * - t14b
     - - (not taken into the flow) on a copy of run 14's placement
     - clock tree: lone registers moved, second clustering level; clock pin slew 142.7 ps at the tree estimate
     - -0.121
     - -
     - -
     - -
     - -
     - -
     - ``t14b_clock_pin_slew.rst``
   * - t14c
     - ``57d9a40`` on a copy of run 14's placement
     - tree stage with a leaf buffer for each lone clock sink; clock pin slew 85.0 ps at the tree estimate
     - -0.081
     - -0.12
     - met at fast, every mode (+0.049)
     - -
     - -
     - -
     - ``t14c_lone_clock_sinks.rst``
   * - t14g
     - - (not taken into the flow) on a copy of trial t14h's tree database
     - global-route stage with slew and setup repaired with both corners loaded, hold at the fast corner alone,
       setup at the slow corner alone, then antennas; detailed routing not run
     - -0.314 (global routes)
     - -1.16
     - -0.062 ns at fast (3 scan links)
     - 0
     - -
     - -
     - ``t14g_route_repair_split.rst``
   * - t16g
     - ``bfccff2`` on run 16's synthesis
     - floorplan to global route with the denser grid over the logic and the lone sink buffers; stopped in the
       global-route hold repair
     - +0.002 (global routes)
     - 0
     - +0.051 ns at fast (tree stage)
     - 0
     - -
     - -
     - ``t16g_rail_strap_pitch.rst``
   * - t16e
     - ``7362383`` on run 16's routed database
     - the ECO with each corner's parasitics; stopped in its detailed routing
     - +0.127 (ECO's view, before routing)
     - -
     - -0.355 ns mixed view, +0.006 ns at fast alone; the hold repair stalled
     - -
     - -
     - -
     - ``t16e_eco_corner_parasitics.rst``
   * - t17e
     - ``ede4ea8`` on run 17's routed database
     - the ECO's first steps up to its setup repair, antenna diodes set aside; not routed
     - -0.195 (ECO's view, before routing)
     - -
     - -
     - -
     - -
     - -
     - ``t17e_eco_diodes.rst``
   * - t17g
     - ``0af20b2`` on run 17's tree database
     - global route with each corner's capacitance in the repair
     - +0.005 (global routes, scaled slow corner)
     - 0
     - -1.470 ns mixed view (artefact)
     - -
     - -
     - -
     - ``t17g_corner_rc.rst``
   * - t18h
     - ``6800a0a`` on run 17's routed database
     - the ECO up to its detailed placement, hold repaired to 0.1 ns; not routed
     - -0.195 (ECO's view, before routing)
     - -
     - +0.100 ns in the ECO's view, 127 hold buffers
     - -
     - -
     - -
     - ``t18h_eco_hold_margin.rst``
   * - 18
     - ``afffd50``, ``make signoff`` from an empty build folder
     - the whole flow with the ECO's diodes set aside, each corner's capacitance in the global-route repair, hold
       repaired to 0.1 ns in the ECO, the ``u_pad_vss_w0`` joint; sign-off FAIL on slack only
     - -0.047 (1 endpoint, BIST compare of ``u_slot_dn``)
     - -0.047
     - +0.085 ns
     - -
     - -
     - -
     - no record of its own: its build folder went with its machine; its verdict is in ``r20_compare_place.rst`` and ``t19a_compare_place.rst``
   * - 19
     - ``6309a0e``, ``make signoff`` from an empty build folder
     - stopped during global routing once its tree database had shown the cause of run 18's miss
     - +0.320 at the tree for run 18's missed compare (placement parasitics); worst +0.046
     - 0
     - +0.050 ns at the fast corner alone, 473 hold buffers
     - -
     - -
     - -
     - ``t19a_compare_place.rst``
   * - t19a
     - ``64c48a4`` on run 19's resized placement
     - compare registers on their compare gates; detailed placement to the tree stage
     - +0.734 for run 18's missed compare; worst compare +0.211; worst +0.002
     - 0
     - +0.050 ns at the fast corner alone, 473 hold buffers
     - -
     - -
     - -
     - ``t19a_compare_place.rst``
   * - 20
     - ``57f3c0f``, ``make signoff`` from an empty build folder
     - the whole flow with the compare registers on their gates; sign-off FAIL on clock pin slew (195.9 ps on 3
       pins of column 0's ``result_clk`` at the typical corner), setup open
     - -0.036 (1 endpoint, column 0 accumulator); worst compare +0.178
     - -0.036
     - +0.091 ns
     - 0
     - 0
     - 1,177,928
     - ``r20_compare_place.rst``
   * - t21
     - ``67a2270`` on run 20's placement
     - tree stage with far sinks of leaf nets on leaf buffers of their own
     - +0.002 at the tree
     - 0
     - +0.050 ns at the fast corner alone, 471 hold buffers
     - -
     - -
     - -
     - ``r20_compare_place.rst``
   * - 21
     - ``67a2270``, ``make signoff`` from an empty build folder; sign-off at ``4e1d349`` (pending only)
     - the whole flow with far clock sinks on leaf buffers and setup margins of 0.1 ns (global route) and 0.3 ns
       (ECO); sign-off OPEN on the ``routing:top_layer`` tool row alone
     - +0.222 (met); worst compare +0.303
     - 0
     - +0.079 ns
     - 0
     - 0
     - 1,177,322
     - ``r21_closing_run.rst``, ``r21_ir_em.rst``
   * - p20
     - ``57f3c0f`` on run 20's routed database
     - a probe: the ECO's steps up to its setup repair, with its parasitics, reporting run 20's missed path
     - -0.017 before the ECO, +0.209 in the ECO's view after its repair (sign-off: -0.036)
     - -
     - -
     - -
     - -
     - -
     - ``r20_compare_place.rst``
   * - 22
     - ``6299dd9``, ``make signoff`` from an empty build folder in a clean clone with no lock folder
     - release 1.0 rebuilt as a new user would; sign-off OPEN on the ``routing:top_layer`` tool row alone, the
       lock check not applicable; every own check and hand-off view passes; ``4_cts.odb``, ``5_route.odb``,
       ``6_1_fill.odb`` and ``6_final.odb`` byte for byte run 21's
     - +0.222 (met)
     - 0
     - +0.079 ns
     - 0
     - 0
     - 1,177,322
     - this table; ``runs/signoff.csv`` unchanged by its ``--record``
   * - 23
     - ``1622bdb``, ``make signoff`` from an empty build folder
     - release 1.0 rebuilt, with the lock check run; sign-off OPEN on the ``routing:top_layer`` tool row alone;
       every own check and hand-off view passes
     - +0.222 (met)
     - 0
     - +0.079 ns
     - 0
     - 0
     - 1,177,322
     - ``r25_release_1_1_eco.rst``
   * - 24
     - ``451a79d`` to ``fbb36b8``, ``make eco`` from an empty ECO build folder beside run 23's
     - release 1.1's first ECO build, through its hand-off views, whose constraints check found combinational
       loops through three new buffers (a fault of the patch, fixed in ``9fdafea``); not signed off
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r25_release_1_1_eco.rst``
   * - 25
     - ``a536076`` (layout), ``0fff583`` (frozen table, GDS, views, sign-off), from an empty ECO build folder
     - release 1.1's ECO through sign-off: FAIL on gatesim, equiv, rtl, routing, drc, lvs, clocks and
       electrical (wrong logic in two patched cones, held wires' patches unseen by the router, one capacitance
       and one clock slew miss); frozen and goals pass
     - +0.222
     - 0
     - +0.043 ns
     - -
     - 2 shorts, 25 spacing markers
     - 1,177,840
     - ``r25_release_1_1_eco.rst``
   * - 26
     - ``0d63ce8``, ``make eco`` from an empty ECO build folder
     - release 1.1's ECO with the patch's source guard, the held wires' patches and repair margins, through its
       layout stage (42 endpoints, 162 cells added, 15 diodes); stopped at the frozen table's check, which holds
       run 25's table; no sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r25_release_1_1_eco.rst``
   * - 27
     - ``ada9468`` (layout), ``b3927e6`` (frozen table, GDS, views, sign-off), from an empty ECO build folder
     - release 1.1's ECO with the new registers on clock leaves and in the scan chains, through sign-off: OPEN
       on the tool row alone; setup cut to +0.024 ns on the core BIST start by two weak repair buffers, barred
       after it; not the release
     - +0.024
     - 0
     - +0.079 ns
     - -
     - none
     - 1,177,898
     - ``r25_release_1_1_eco.rst``
   * - 28
     - ``984f302``, ``make signoff-eco`` from an empty ECO build folder; release run at ``8bbc413``
     - release 1.1: sign-off OPEN on the tool row alone, release run FAIL on it alone; frozen and goals pass (0
       moved, 167 added, 130 removed, 464 nets rerouted); the kit's extra DRC rules once on its GDS (863 rules,
       no marker, 2,541 s)
     - +0.221
     - 0
     - +0.079 ns
     - -
     - none
     - 1,177,918
     - ``r25_release_1_1_eco.rst``
   * - 29
     - ``8bbc413`` (release 1.1), ``make gds`` and ``make eco``, then sign-off's power alone
     - release 1.1 rebuilt for its power analysis: 93.77 mW again, split by unit, register bank and clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r29_power_analysis.rst``
   * - 30
     - ``f7d3545``, ``make signoff``
     - release 1.2's first build: global route after its repair stopped on GRT-0232, 178 overflowing cells in
       the channel between the slot buffers
     - -1.118 (global routes, after repair)
     - -15.5
     - -
     - overflow
     - -
     - -
     - ``r30_release_1_2.rst``
   * - 31
     - placement at ``d82fc30``, trees and routes at ``2861f15``
     - TDM word registers beside the slot buffer pins: first global route did not converge (454 overflowing
       cells after 20 extra iterations), stopped
     - -
     - -
     - -
     - overflow
     - -
     - -
     - ``r30_release_1_2.rst``
   * - 32
     - ``0ed79b3``, ``make signoff`` with run 30's placement
     - routed with 0 markers; the ECO stage stopped on GRT-0232 after 594 hold buffers
     - -0.334 (ECO's view)
     - -
     - +0.100 ns (ECO's view)
     - none (routes); overflow in the ECO
     - 0 markers
     - -
     - ``r30_release_1_2.rst``
   * - 33
     - run 32's routes finished without the ECO stage, sign-off at ``28a2d18``
     - release 1.2: 58.05 mW; sign-off FAIL on setup, hold, electrical (and crossings, fixed in the
       configuration); DRC, LVS, IR and the own checks pass
     - -0.509
     - -1.007
     - -0.060 ns, output hold -0.090 ns
     - none
     - none
     - 1,205,442
     - ``r30_release_1_2.rst``
   * - 34
     - ``f31f6e0`` to the routes, ``dc1c8e6`` from the ECO stage
     - release 1.2 with the ECO stage: 57.68 mW; sign-off FAIL on output hold (``tdm_dout``, -0.107 ns) and two
       slew pins (``u_slot_dn`` ``B_BIST_MEN``, ``B_BIST_REN``); DRC, LVS, IR and the own checks pass
     - +0.077
     - 0
     - output hold -0.107 ns
     - none
     - none
     - 1,221,211
     - ``r34_release_1_2_closing.rst``
   * - 35
     - ``87c6340``; ECO stage again at ``4c6ce06``
     - release 1.2 from an empty build folder with the tree stage's output hold repair: routed with 0 markers;
       the ECO stage stopped on EST-0104 in its second slew repair, which was withdrawn; run again at ``4c6ce06``
       to the seal ring, then stopped before sign-off
     - +0.089 (ECO's extracted view after its routes)
     - 0
     - +0.085 (ECO's view); output hold +0.249 ns before the ECO (own probe)
     - none
     - 0 router markers
     - -
     - ``r34_release_1_2_closing.rst``
   * - 36
     - ``b262623``; route stage at ``82193ee``, ECO stage and sign-off at ``58d2a20``
     - release 1.3 from an empty build folder on a new machine: sign-off FAIL on one antenna net, hold at 14
       ``A_BIST`` pins (-0.049 ns), output hold on ``b_tx`` (-0.012 ns) and 3 slew and 3 capacitance pins; 57.72 mW,
       DRC, LVS, IR and the own checks pass; the first global-route and ECO attempts were stopped (hold stall,
       congested ECO routes)
     - +0.225
     - 0
     - -0.049 ns (``A_BIST`` pins); output hold -0.012 ns
     - none
     - 0 router markers; 1 antenna net
     - 1,215,537
     - ``r36_release_1_3.rst``
   * - 37
     - run 36's ECO result; mend at ``51ccfdf`` (design session), ``9c38c46`` (hold, whole route, finish)
     - the ECO's mend on release 1.3 (fast-corner hold, slew repair, larger gate for antenna nets, whole new
       route): sign-off FAIL with 368 open nets and about 3,700 markers on clock nets; not a candidate, and taken
       out of ``make final``; an edited-nets-only route stalled in the detailed router and was stopped
     - +0.224 (mend's extracted view)
     - -
     - -0.020 ns at 9 ``A_DIN`` pins; ``b_tx`` +0.300 ns
     - none
     - 0 router markers; sign-off: 368 open nets, 3,707 markers, 4 antenna nets (clock nets)
     - -
     - ``r37_mend.rst``
   * - 38
     - run 36's routed database; ECO stage at ``b6bc5b3``
     - release 1.3's ECO with a 0.2 ns reroute allowance at the slot buffers' port A, delay cells at ``b_tx`` and
       ``b_tx_en``, a second slew repair: sign-off FAIL on hold at one scan input (-0.0039 ns) and slew and
       capacitance at 16 pins (hold buffers left below the slot buffers); antenna, output hold, DRC and LVS pass
     - +0.231 (ECO's view after)
     - -
     - -0.0039 ns (``dn_ins_word[17]`` ``SCD``)
     - none
     - 0 router markers; 0 antenna nets
     - -
     - ``r38_eco_and_mend.rst``
   * - 39
     - run 36's ECO result; mend at ``b6bc5b3``, ``9411e91``
     - the mend with the held-wire router on run 36's ECO result: 530 nets, seven rounds; the last kept 2 markers
       (a moved tie cell's net against a slot buffer); not a candidate
     - -
     - -
     - -
     - -
     - 2 router markers at the end
     - -
     - ``r38_eco_and_mend.rst``
   * - 40
     - run 38's ECO result; mend round 1 at ``c97f7f7``
     - the mend's first round on run 38: 257 nets routed among held wires, 96 released, 0 markers; sign-off: hold
       and antenna pass, slew at ``u_slot_up`` ``A_REN`` and capacitance at 4 pins (stopped before DRC and LVS)
     - +0.231 (mend's view after)
     - -
     - +0.051 ns (fast corner alone)
     - none
     - 0 router markers
     - -
     - ``r38_eco_and_mend.rst``
   * - 41, 42
     - run 38's ECO result and run 40's result; mend at ``c97f7f7`` with smaller margins, and at ``5ae189b``
     - trials: the first round with a 0.02 ns hold margin and no free window (stopped), and a second round
       resizing across footprints (RSZ-3006 on a read data buffer's net, then a second ``sg13g2_buf_1`` at
       ``A_REN``); not candidates
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r38_eco_and_mend.rst``
   * - 43
     - run 40's result; mend round 2 at ``b5993e4``
     - second round with the slew driver resize: sign-off FAIL only on capacitance at two ``u_slot_dn`` read pins
       (79.11 fF against 64; their read data buffers moved about 280 um in round 1) and three empty pending rows;
       hold, antenna, slew, DRC and LVS pass
     - +0.230
     - 0
     - +0.0495 ns
     - none
     - 0 router markers; DRC and LVS clean
     - 1,217,040
     - ``r38_eco_and_mend.rst``
   * - 44 to 46
     - run 40's result; mend round 2 at ``16e0189``, ``7850a93``
     - second round putting moved dont_touch cells back: run 44's final report stopped on a buffer a row off its
       rails (PSM-0069), run 45 stopped; run 46's router converged at its ninth round with ten release rounds, and
       the released core clock root left hold at -0.027 ns on one TDM register
     - +0.208 (mend's view after, run 46)
     - -
     - -0.027 ns (run 46, fast corner alone)
     - none
     - 0 router markers (run 46)
     - -
     - ``r38_eco_and_mend.rst``
   * - 47
     - run 46's result; mend round 3, final report, GDS and sign-off at ``b7a1a44``
     - release 1.3's layout: sign-off passes every check but the tool row ``routing:top_layer`` once run 36's pending rows, under which nothing fails, are removed; DRC, LVS, IR, power and the own checks pass
     - +0.208
     - 0
     - +0.0499 ns (``shift``, fast corner)
     - none
     - 0 router markers; DRC and LVS clean; 0 antenna nets
     - 1,217,181
     - ``r38_eco_and_mend.rst``
   * - 48a
     - run 36's build; ``make signoff`` at ``632bbfc`` (one size search, tie and dont_touch cells never freed)
     - ECO stage (0 markers, 0 antenna nets), then the mend's first round stopped: its router's last round kept
       1 marker between two tie nets at ``u_slot_dn``'s bit mask pins, where the marker before it had no held net
     - +0.171 (ECO's view, both corners)
     - -
     - -0.014 ns (ECO's view, fast corner alone)
     - none
     - 1 router marker in the mend
     - -
     - ``r48_make_from_routes.rst``
   * - 48
     - run 48a's ECO result; ``make signoff`` at ``dc57a3f`` (held nets near a marker released)
     - release 1.3's layout: ``make signoff`` ends with status 0; sign-off passes every check but the tool row
       ``routing:top_layer``; hand-off views and own checks pass; no tie or dont_touch cell moved
     - +0.248
     - 0
     - +0.0527 ns (fast corner)
     - none
     - 0 router markers; DRC and LVS clean; 0 antenna nets
     - 1,217,395
     - ``r48_make_from_routes.rst``
   * - 49a
     - ``43fa127`` (fill), run 49's placed database
     - probe, not a candidate: the placed chip streamed and filled beside the build; the fill before the mend 436
       AFil.d and 621 GFil.e markers, after it no fill rule marker in every table of the kit's main rules
     - -
     - -
     - -
     - -
     - 3,584 NW.b (no fill cells yet), 3,584 ``metal1_pin_Offgrid`` inside SRAMs, 935 Pad.fR (kit's pads)
     - -
     - ``r49_fill_keep_out.rst``
   * - 49
     - ``9d221de`` (to the final report), ``ef59dd0`` (GDS and sign-off)
     - ``make gds`` from an empty build folder, then ``make signoff`` with the fill kept 1.1 um from macro and pad
       outlines: SIGNOFF OPEN on ``routing:top_layer``; the kit's fill rules clean (run 48's fill: 353 AFil.d, 539
       GFil.e); every recorded figure as run 48's
     - +0.248
     - 0
     - +0.0527 ns (fast corner)
     - none
     - 0 router markers; DRC and LVS clean; kit fill rules 0 markers
     - 1,217,395
     - ``r49_fill_keep_out.rst``
