Run 20: the BIST compare registers on their gates, through a whole run
=====================================================================

Run 20 is ``make signoff`` from an empty build folder at ``57f3c0f``, which holds ``64c48a4`` (each BIST compare
register placed on its compare gate before detailed placement, ``flow/compare_place.tcl``) and documentation
changes after it. It ran on ten threads from 19:13 to 21:16. A first start of the same run at ``64c48a4`` was
lost with its machine during global routing; nothing of it is used here.

The sign-off command printed::

  SIGNOFF FAIL kenora (not signed off): 26 passed; failed: clocks; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

The compare fix held: no BIST compare endpoint misses, and run 18's missed path is gone from the worst list.
Two other classes missed, each by a small figure and each with a cause read below: setup by 0.036 ns on one
column adder path, and clock pin slew at the typical corner on three registers of one clock leaf. Every one of
the project's own checks passed, and every hand-off view passed its check.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - figures
   * - synthesis to placement
     - 19:19 (6 min)
     - ``compare_place``: 96 compare registers put on their gates, the farthest 216.6 um away
   * - clock trees
     - 19:21 (2 min)
     - 38 lone sinks on leaf buffers; 473 hold buffers at the fast corner alone (hold +0.050 ns); setup +0.002 ns
       at the slow corner alone
   * - global route and its repair
     - 19:49 (28 min)
     - setup repaired on 348 endpoints from -0.882 to +0.003 ns (worst then ``gen_column[1]`` ``u_hist0``
       ``group_mismatch[0]``), 8 buffers, 35 resized; the mixed-view hold repair took 717 s of it and stopped
       (RSZ-0064); 130 diodes, 0 antenna violations
   * - detailed route
     - 20:08 (19 min)
     - 0 markers, 0 antenna violations
   * - ECO
     - 20:32 (24 min)
     - its view before: setup -0.115 ns on 11 endpoints; 130 slew violations (with the flow's margins), 68
       resized and 19 buffers; setup to +0.204 ns (12 resized, 3 pin swaps); 105 hold buffers to +0.101 ns; 549
       nets edited; every signal wire routed again, 4 markers to 0; its extraction after: setup -0.036 ns
   * - final report, GDS with seal ring and fill
     - 20:47 (15 min)
     -
   * - sign-off command and own checks
     - 21:16 (29 min)
     - verdict above; scan shift, four-state, BIST faults (779 runs), clock trunks (0 of 564 short), floorplan
       and current density (0.952) pass

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 18 (``afffd50``)
     - run 20 (``57f3c0f``)
   * - setup, slow corner, ``func`` and ``bist``
     - -0.047 ns, 1 endpoint, ``u_slot_dn`` ``B_DOUT[14]`` into ``u_bist_b/group_mismatch[3]``
     - -0.036 ns, 1 endpoint, column 0 ``product2_first`` into ``accumulator[38]``
   * - worst BIST compare endpoint
     - -0.047 ns
     - +0.178 ns (column 1 ``u_hist0`` ``group_mismatch[1]``)
   * - setup, ``shift``
     - met
     - +0.727 ns
   * - hold, every mode and corner
     - +0.085 ns
     - +0.091 ns (fast corner)
   * - clock pin slew at the typical corner
     - met
     - 195.9 ps on 3 of 9,950 pins (column 0 ``result[15]``, ``result[21]``, ``result[22]``), against 150 ps
   * - routing, DRC, LVS, antenna
     - pass but for the top-layer tool row
     - pass but for the top-layer tool row (0 router markers, DRC 0 markers, LVS 26 of 26)
   * - static IR drop
     - -
     - VDD 0.422% (5.06 mV), VSS 0.368% (4.42 mV), against 1.6%
   * - power in the peak window
     - -
     - 93.75 mW
   * - supply current density at 1.25 x (own check)
     - -
     - 0.952, none over; worst on cells' Metal1 pin metal, which the check does not judge, 1.371

Worst paths per mode (sign-off's reports, slow corner for setup)
----------------------------------------------------------------

- ``func`` and ``bist`` setup: -0.036 ns, ``gen_column[0].u_column/product2_first`` to ``accumulator[38]``
  (below). Next: +0.178 ns, column 1 ``u_hist0`` compare; +0.225 ns, ``u_core_engine/tdm_tx_data[28]``.
- ``shift`` setup: +0.727 ns.
- Hold: +0.091 ns at the fast corner (``func``, ``bist`` and ``shift`` alike), +0.126 ns at the typical corner in
  ``shift``.

The setup miss
--------------

Sign-off's path (slow corner)::

  product2_first/Q   sdfrbpq_2   149 fF  0.667 ns
  fanout12217        buf_1        55 fF  0.490
  u_fold/_217_       nor2_1       48 fF  0.532   slew 0.622
  u_adder/_488_      nor4_2       41 fF  0.604   slew 0.610
  u_adder/_540_      or4_1        51 fF  0.650
  wire15232, wire15231, wire6100  buf_4 (72, 201, 24 fF)  1.060
  ...
  u_adder/_723_      nor4_2       30 fF  0.538   slew 0.469, setup time 0.467 ns       slack -0.036 ns

The path was -0.017 ns on the routed database before the ECO. The ECO upsized its last gate, ``_723_``, from
``sg13g2_nor4_1`` to ``sg13g2_nor4_2`` and read +0.209 ns (a probe that ran the ECO's steps to its setup repair
on a copy of run 20's routed database, with the ECO's parasitics). After legalization and the new routes that
gate drove 30 fF instead of 21 and the launching register's output net carried 149 fF instead of 118, although
no edit touched that net: the routes of unedited nets, which the ECO routes again, cost the path 0.245 ns.

Fix (``67a2270``): the ECO repairs setup to 0.3 ns instead of 0.2, and the global-route repair to 0.1 ns instead
of 0, since on the routed layout before the ECO ``u_core_engine/tdm_tx_data[17]`` read -0.115 ns where the
global-route repair had left no endpoint under +0.003 ns.

The clock pin slew
------------------

The three pins are on ``clknet_2_0__leaf`` of column 0's ``result_clk``: a ``sg13g2_buf_16`` leaf buffer at
(1531, 1210) um drives three result registers beside it and three at y = 1005 um, about 205 um south, across
column 1's macro band. The lone-sink rule of the tree hook (run 17) takes only registers on a net that also
drives tree buffers, and this leaf drives none.

Fix (``67a2270``): on a leaf net, the registers more than ``LONE_SINK_REACH`` (100 um) from the driver are
gathered into groups of up to eight within 50 um, and each group gets a ``sg13g2_buf_8`` leaf buffer at its
centre. Trial t21 ran the tree stage of ``67a2270`` on run 20's placement (four threads): three groups, all on
column 0's ``result_clk`` (3 sinks at 217 um, 1 at 108 um and 2 at 106 um from their leaf buffers); 471 hold
buffers to +0.050 ns at the fast corner alone; setup +0.002 ns at the slow corner alone, as in run 20.

Open after run 20
-----------------

- ``routing:top_layer`` stays a tool row: tried again, the same 34 signal ports on the bond pads' TopMetal2.
- Run 21 (``make signoff`` at ``67a2270``) carries both fixes.
