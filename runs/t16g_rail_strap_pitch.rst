Trial t16g: TopMetal1 at 50.4 um over the logic
===============================================

Sign-off's power at the columns' busy period is 91.9 mW on trial t14's database (run 14's layout with its
supplies connected), against 66.5 mW over the four frames of the peak window. At that power the current
density check reads::

  Metal1      0.35 mA/um        2  1.068  VDD Metal1 (589.63, 1844.64) to (591.38, 1844.64), 0.374 mA/um on 0.44 um
  FAIL: em_ratio 1.068 at 1.25 times the workload current, limit 0.35 of the LEF figure, 2 over it

The VDD followpin at y = 1,844.64 um meets a TopMetal1 strap's via stack at x = 581.7 to 583.9 um and the next
one 75.6 um east. The failing segment is 6 um from the stack, where the rail carries the current of every cell
on it up to the middle of the span. Static drop at the same power is 0.46% on VDD and 0.42% on VSS, well
within 1.6%, so the rail's width between stacks, not the grid's resistance, is short.

The fix brings the stacks closer: ``flow/pdn.tcl`` runs TopMetal1 at 50.4 um instead of 75.6 um from the core's
west edge to the keep-out, as the wide straps by the east pads already do. Each rail then collects from at
most 25.2 um either side instead of 37.8 um, which scales the worst rail current by about two thirds, to an
estimated 0.71 of the limit at the busy period (an estimate from the geometry: no routed database has the
new grid yet).

The trial rebuilt floorplan, placement, the tree and global routing on run 16's synthesized netlist with the
new grid (and with main's tree stage, including the lone sink buffers of trial t14c), on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - trial t16g
   * - TopMetal1 straps over the logic, VDD / VSS
     - 33 / 34
     - 43 / 43
   * - supply via shapes in the floorplan
     - 51,555
     - 69,511
   * - Metal2 resource at global route
     - 350,676
     - 344,248 (-1.8%)
   * - global route usage, Metal2 / Metal3 / total
     - 33.58% / 28.48% / 15.20%
     - 33.51% / 28.53% / 15.32%
   * - overflow
     - 0
     - 0
   * - setup WNS at the slow corner, tree stage / after the global-route repair
     - +0.030 / +0.003 ns
     - +0.007 / +0.002 ns
   * - hold WNS at the fast corner alone, tree stage
     - +0.050 ns
     - +0.051 ns
   * - worst register clock pin slew, tree stage, typical corner
     - 180.1 ps (2 pins over 150 ps)
     - 62.6 ps (none over 105 ps; 35 lone sinks buffered)
   * - utilization of the free area, floorplan check
     - 51.1% (CI at ``fb4193c``)
     - 51.2%, floorplan check passes

The trial was stopped in the global-route stage's hold repair, which ran with both corners loaded as in run 16,
after the setup repair had ended. Detailed routing, power, IR and the current density check were not run on the
new grid.
