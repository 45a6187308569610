Run 21: far clock sinks on leaf buffers, setup margins for the new routes; the closing run
========================================================================================

Run 21 is ``make signoff`` from an empty build folder. It started at ``67a2270``, which adds to run 20 the two
fixes of ``r20_compare_place.rst``: far sinks on a clock leaf net get a leaf buffer of their own
(``flow/post_cts.tcl``), and setup is repaired to 0.1 ns in the global-route repair
(``flow/pre_global_route.tcl``) and to 0.3 ns in the ECO (``flow/eco.tcl``). It ran on ten threads from 21:19 to
23:42. When its ECO had ended at +0.222 ns in its own extraction after the new routes, the checkout moved to
``4e1d349``, which takes the setup row out of ``signoff/pending`` and changes no input of any stage: the flow,
constraints, RTL, tests and sign-off configuration are the same at both commits. The final report, the GDS, the
sign-off command and the project's own checks ran at ``4e1d349``.

The sign-off command printed::

  SIGNOFF OPEN kenora (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the ``routing:top_layer`` tool row: the check counts the 34 signal ports on the bond pads'
TopMetal2 (tried again here, the same 34 ports), while the floorplan check holds every signal wire of the core
to Metal5 and passed. Every other check passed, and so did every one of the project's own checks and every
hand-off view.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - figures
   * - synthesis to placement
     - 21:26 (7 min)
     - ``compare_place``: 96 compare registers put on their gates, the farthest 216.6 um away
   * - clock trees
     - 21:28 (2 min)
     - 38 lone sinks on leaf buffers; 3 groups of far sinks on leaf nets, all of column 0's ``result_clk`` (3
       sinks 217 um, 1 sink 108 um and 2 sinks 106 um from their old leaf buffers); 471 hold buffers at the fast
       corner alone (hold +0.050 ns); setup +0.002 ns at the slow corner alone
   * - global route and its repair
     - 22:05 (37 min)
     - setup repaired to 0.1 ns on 460 endpoints, from -0.876 to +0.108 ns (10 buffers, 52 resized, 10 pin
       swaps); the mixed-view hold repair stopped (RSZ-0064); 1,032 s for both
   * - detailed route
     - 22:28 (23 min)
     - 0 markers, 0 antenna violations
   * - ECO
     - 23:03 (35 min)
     - its view before: setup -0.045 ns on 21 endpoints (extraction before it: -0.242 ns, both corners
       loaded); 131 slew violations with the flow's margins, 65 resized and 20 buffers; setup to +0.198 ns, short
       of the 0.3 ns asked for (30 resized, 8 pin swaps; RSZ-0075 on ``u_slot_dn`` read data pins); 102 hold
       buffers to +0.101 ns; 557 nets edited; every signal wire routed again, 236 markers to 0; its extraction
       after: setup +0.222 ns
   * - final report, GDS with seal ring and fill
     - 23:16 (13 min)
     -
   * - sign-off command and own checks
     - 23:42 (26 min)
     - verdict above; scan shift (8 chains, 2,552 cycles), four-state, BIST faults (779 runs), clock trunks (0 of
       567 short), floorplan and current density (0.952) pass

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 18 (``afffd50``)
     - run 20 (``57f3c0f``)
     - run 21 (``67a2270``, sign-off at ``4e1d349``)
   * - setup, slow corner, ``func`` and ``bist``
     - -0.047 ns, BIST compare of ``u_slot_dn``
     - -0.036 ns, column 0 ``accumulator[38]``
     - +0.222 ns, met (``u_slot_dn`` ``B_DOUT[28]`` to ``u_core_engine/tdm_tx_data[28]``)
   * - worst BIST compare endpoint
     - -0.047 ns
     - +0.178 ns
     - +0.303 ns (column 1 ``u_hist0`` ``group_mismatch[0]``)
   * - ``shift``, slow corner (worst of every group)
     - met
     - +0.727 ns
     - +1.586 ns
   * - hold, every mode and corner
     - +0.085 ns
     - +0.091 ns
     - +0.079 ns (fast corner, ``hist1_pin_data[15]`` into column 1 ``u_hist1`` ``A_DIN[15]``)
   * - clock pin slew, typical corner
     - met
     - 195.9 ps on 3 pins
     - 111.0 ps, none over 150 ps
   * - routing markers, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass (26 of 26)
   * - static IR drop
     - -
     - VDD 0.422%, VSS 0.368%
     - VDD 0.422% (5.06 mV), VSS 0.365% (4.38 mV), against 1.6%
   * - power in the peak window
     - -
     - 93.75 mW
     - 93.73 mW
   * - current density at 1.25 x (own check)
     - -
     - 0.952
     - 0.952, none over
   * - cell area, utilization of the core
     - -
     - 1,177,928 um2
     - 1,177,322 um2, 51.5% of the free area (``flow/check_floorplan.tcl``, target 52 +- 3%)

Global route congestion
-----------------------

The global router's final report (after 7 extra iterations), before its repair::

  Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  Metal2      344248   115357     33.51%     0 / 0 / 0
  Metal3      615892   177037     28.74%     0 / 0 / 0
  Metal4      854304    78949      9.24%     0 / 0 / 0
  Metal5     1049345    65493      6.24%     0 / 0 / 0
  Total      2863789   436836     15.25%     0 / 0 / 0

Worst paths per mode (sign-off's reports)
-----------------------------------------

Setup, slow corner, ``func`` and ``bist`` (+0.222 ns)::

  kenora_sram_clkbuf_7/X                 buf_8                         2.156
  u_slot_dn/u_macro/B_DOUT[28]           35 fF   5.624 ns macro read   7.780
  u_core_engine/_3563_/X    mux2_2      185 fF   0.591                 8.372
  u_core_engine/_3564_/X    and2_1       13 fF   0.407                 8.778
  tdm_tx_data[28]/D  setup 0.346 ns                                    slack +0.222

Setup in ``shift``: +1.586 ns, ``rst_n`` into ``u_tdm/period_ending[0]`` (recovery).

Hold, fast corner, every mode (+0.079 ns)::

  hist1_pin_data[15]/Q              sdfrbpq_1    18 fF  0.149     0.982
  u_hist1/hold14396/X               dlygate4sd3_1 42 fF 0.323     1.305
  u_hist1/load_slew11962/X          buf_1         7 fF  0.078     1.383
  u_hist1/u_macro/A_DIN[15]   (A_CLK at 0.927 ns, hold time 0.396 ns)  slack +0.079

Release run
-----------

``signoff run signoff/kenora.toml --release -j 10`` on run 21's build, at ``4e1d349``, from 23:42 to 00:06,
with its own output folder. Every check passed but ``routing``, where a release allows no pending item, and its
``record`` check compared all 21 figures with ``runs/signoff.csv``. It noted that the kit's extra DRC rules are
not run for a release of over 10,000 cells. It printed::

  SIGNOFF FAIL kenora (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is therefore not signed off; the one failing item is the ``routing:top_layer`` tool row.

Remaining risk
--------------

The worst setup path is the slot buffer's read into the TDM word register: after 5.62 ns of macro read, the
``sg13g2_mux2_2`` that selects the read port drives 185 fF of wire to a register across the core engine. The
ECO could not reach its 0.3 ns margin there (+0.198 ns in its view; the read data pins reported RSZ-0075). The
path is met at sign-off by 0.222 ns, but it is the one that a change of the routes moves most. Placing those
registers beside their read data, as the compare registers are, would take it away; that is not done.

After the run
-------------

The clock tree hook's two passes over clock nets (lone sinks on branch nets, far sinks on leaf nets) shared
their classification of a net's loads as a copy; it became one procedure, ``buffered_clock_loads``, after run
21. The tree stage at that commit, run on run 21's placement, wrote ``4_1_cts.odb`` and ``4_cts.odb``
byte-identical to run 21's (sha1 ``f89d9e61`` and ``fe379140``), so run 21's results stand for it.
