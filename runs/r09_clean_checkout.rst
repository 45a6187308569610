Run 09: the whole sign-off run from a clean checkout
=====================================================

Run 09 is ``make signoff`` on a fresh clone of commit ``bff10c2`` with an empty build folder: synthesis, the
floorplan, placement, the clock trees, routing, the final report, the GDS, the seal ring and fill, then
``signoff run signoff/kenora.toml --record`` with every group in all three modes, and the project's own checks
(scan shift, four-state simulation, current density, clock trunks, floorplan and utilization). The flow is
run 08's (commit ``4ff1fd7``); later commits changed only the sign-off modes' constraints, the floorplan check,
the sign-off configuration and documents. Routing ran on eight threads, as ``make signoff`` pins it.

The run took 179 minutes and ended with exit status 0::

  SIGNOFF OPEN kenora (not signed off): 25 passed; open: routing, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record
  SCAN PASS: 8 chains, 2512 shift cycles
  FOURSTATE PASS
  PASS: em_ratio 0.774 at 1.25 times the workload current, limit 0.35 of the LEF figure, 0 over it
  PASS: clock_trunk_nets_not_double 0 of 580 trunk nets
  PASS: floorplan targets held

Every check ran: none was left out or could not run; the five not applicable had nothing to judge in this
configuration, each with the tool's reason. Each failure is on the pending list with its figure, so
the verdict is OPEN, not FAIL. ``record`` is not applicable in a run that writes the record: it wrote the 15
figures of ``runs/signoff.csv``, which equal those committed from run 08.

Repeatability
-------------

The routed database of run 09 (``5_route.odb``) is byte for byte that of run 08 (``cmp``), and so are the
database after the clock trees. The 15 recorded figures are equal, and so are the slack, slew, capacitance,
clock slew, power, drop and current density figures compared for this record. The synthesized netlist differs only in the source
paths of its attributes. Run 08's figures therefore stand as run 09's, and run 09 adds the checks that run 08
left out: coverage, mutants, and DRC and LVS in the same run as the rest.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
   * - setup WNS, slow corner, func and bist
     - -1.085 ns, 38 of 20,646 endpoints, TNS -14.27 ns
   * - hold WNS, fast corner, every mode
     - -0.013 ns, 1 endpoint (column 1 ``hist0`` ``A_DIN[18]``)
   * - recovery, shift, slow corner
     - -0.527 ns, 8 of 6,334 endpoints
   * - slew and capacitance, slow corner, func
     - 52 and 30 pins over
   * - clock pin slew, typical corner
     - 166 ps on 1 of 9,794 pins
   * - routing
     - 0 router markers, 0 antenna violations; ``top_layer`` open as a tool row (34 pad ports on TopMetal2)
   * - DRC (main rules and density), LVS
     - pass, pass (935 markers where the kit's bond pads meet their I/O cells, inside the pad cells, not counted)
   * - coverage, lines and branches
     - 98.83%, 98.63%
   * - mutants caught
     - 27 of 30 (survivors 12, 16 and 20), 20 of 20 control mutants
   * - bench runs on the final netlist
     - 24 of 24
   * - power, static drop
     - 62.9 mW, 0.37% (4.45 mV)
   * - cell area, placed cells, wire length
     - 1,145,171 um2, 53,372, 3.07 m

The worst paths, congestion and IR figures are run 08's (``r08_column_bands.rst``), which this run repeats.
