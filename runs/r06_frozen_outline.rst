Run 06: the frozen outline, routed and judged
=============================================

Run 06 is the first run of the whole chip from synthesis to the filled GDS on the outline set at RTL freeze: a
1,780 um core on a 2,541 um die. It started from commit ``d3d2d73`` with the fixes below; the constraint
and fill changes made while it ran are listed where they came in. Placement and the clock tree ran on eight
threads, routing on ten (``make gds NUM_CORES=10``).

Floorplan
---------

The first attempt stopped in the power grid hook::

  [ERROR FLW-0930] No room for a VDD joint on u_pad_vdd_e2.

At the new outline the east VDD pad's TopMetal2 pin had 10.5 um free between two straps and the VSS ring's
own joint, and the hook wanted 12 um. The joints are now 9 um wide, which still carries 50 mA against the
13.9 mA that a pad takes. The west VSS pad at the north end (``u_pad_vss_w2``), which had no joint in run 05
because it reached past the core ring, moved two slots south, and the last slot holds I/O supply. All twelve
core supply pads now meet their ring on TopMetal2.

Constraints found at placement
------------------------------

Before repair, the flow's constraints showed three kinds of false violation, each on a path that only shift
uses::

  u_core/u_tdm/period_ending[5]$_DFF_NN0_/SCD    6.96   153.82  -146.86 (VIOLATED)   lockup latch, borrowed time
  u_core/u_scheduler/up_actions[22]$_DFFE_PN0P_/SCD  6.73  72.32  -65.59 (VIOLATED)   pdm_data chain head, 70 ns input delay
  b_tx_en (output)                             337.26   352.53   -15.27 (VIOLATED)   chain end through a test mux, core_clk to b_clk_out

The run was stopped during placement repair, and the flow constraints now leave those paths to the scan
clock. The flow also leaves out hold against the divided forwarded clocks (``tdm_bclk_out``, ``pdm_clk_out*``),
whose latency mixes the corners in a session with both loaded: run 04's repair spent its 10,000 iterations
on ``tdm_dout[1]`` at -6.9 ns, which reads +0.2 ns at the fast corner alone.

Sign-off then found that false paths on those crossings leave them without a bound (``crossings/func``). In
the ``func`` and ``bist`` constraints the chain heads now have a bound of half a microphone clock period, and
only the path into a lockup latch is false, so the latch's output keeps the 7.5 ns bound.

Clock tree
----------

The tree builder placed buffers 200 um apart instead of 100, with ``sg13g2_buf_8`` below the root. Timing
read one corner at a time on the tree's database with placement wire estimates (``flow/report_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 06
   * - core_clk setup WNS, slow
     - -0.38 ns
     - -0.25 ns (SRAM read into ``group_mismatch``)
   * - worst hold, slow and fast, ``func``
     - -2.26 and -1.14 ns (``a_rx``)
     - +0.06 and +0.04 ns
   * - worst hold, slow, ``shift``
     - -2.76 ns (``a_rx``)
     - -0.02 ns
   * - ``line_lock`` setup, slow
     - -0.02 ns
     - +0.29 ns
   * - hold buffers inserted by the tree hook
     - 542
     - 582
   * - clock trunk nets on double width
     - 1,593 (leaf nets with dummy loads counted)
     - 573

Routing
-------

Global routing ended with no overflow (Metal2 32.1%, Metal3 27.4%, Metal4 8.6%, Metal5 6.0%). The detailed
router reached zero markers in 32 minutes, and two antenna rounds took 17 violations to none.

Sign-off on the routed chip
---------------------------

``signoff run --only timing,layout`` on ``6_final.odb`` gave 63.0 mW and passed placement, macros, antenna,
parasitics, corners, sdc, power and ir. Setup failed by 2.42 ns at the slow corner, on 124 endpoints::

  u_core/gen_column[0].u_column/accumulator[39]$_DFF_P_/Q   1.3585  3.6515  (242 fF)
  u_core/gen_column[0].u_column/_207_/Y                    1.5837  5.2352  (174 fF)
  u_core/gen_column[0].u_column/u_adder/_622_/Y            3.0464  9.8363  (145 fF, slew 3.75 ns)
  -2.4206   slack (VIOLATED)

The nets on that path span 240 to 275 um between their pins but were routed over 970 to 1,056 um. Column 0's
multiplier and accumulator were placed north of its top macro row, and the adder in the band between the rows,
so their nets had to pass through the 40 um channel between ``hist0`` and ``coef`` or around the row's end.
Column 1's multiplier sat south of its bottom row in the same way. 464 nets carry more than 200 um of detour;
the worst are the BIST address broadcast to eight SRAMs (4.4 mm routed against 1.9 mm of half-perimeter).
The same nets give the slew (251 pins, worst 4.9 ns) and capacitance (64 pins) misses. The review's finding
R2 had put the multiplier and accumulator beside ``hist1``; the placer did not follow that, and nothing held
it to it. Run 07 widens the column bands.

Hold failed by 0.21 ns at the fast corner on 12 endpoints, ``up_data_in`` into the write data pins of
``u_slot_up``, which the tree hook's repair did not see on placement estimates.

The fill's first form left Metal2 at 32.95% of the die, under the 35% minimum (``M2.j``, in a deck run on run
05's layout). Metal2 fill now uses 3.4 um squares.

The whole sign-off run
----------------------

``make signoff`` then ran every check on run 06 at commit ``65e6aea`` (sign-off settings of that commit; the
flow's outputs were those of ``d3d2d73`` with the Metal2 fill of ``7245d95``). The verdict::

  SIGNOFF FAIL kenora (not signed off): 21 passed; failed: structure, crossings, drc, exceptions, record;
  open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result on run 06
     - cause and what followed
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - pass; 98.83% of lines, 98.63% of branches, mutants 90% and 100%; gatesim 24 of 24 on the final netlist
     - the review findings R5 to R9 pass as bench runs on the final netlist
   * - power, ir
     - 63.0 mW; static drop 0.44% (5.3 mV) fed at the twelve supply pads
     -
   * - lvs, antenna, macros, placement, grid
     - pass
     -
   * - structure
     - fail: ``clone_1_u_core.u_clock_reset.u_line_clk_mux.u_cell.A1`` undriven
     - the tree builder cloned the line clock mux and left its core_clk input open; the clock tree hook now joins
       such inputs to the original's nets (tested on this run's tree database)
   * - crossings
     - fail: pdm_data counted as asynchronous
     - naming the pads in a maximum delay made them asynchronous inputs; the bound now names the forwarded
       clocks
   * - exceptions
     - fail: no path inside mic_clk left timed
     - the scan-input bound covered the links inside each clock; it now covers only links between clocks
   * - drc
     - fail: 13,068 markers, fill against pad and macro outlines (MxFil.c, TM1Fil.c) and one VDD joint's via
       array on pdngen's (TV2.a, TV2.b, TM2.b); densities now pass
     - fill keeps its spacing from pad and macro outlines, joints keep clear of the ring's TopVia2 arrays
   * - slack, electrical, clocks
     - open: setup -2.42 ns, hold -0.21 ns, slew 251 pins, capacitance 64 pins, clock slew 255 ps on 2 pins
     - see above; the column bands are widened and the flow repairs again on the global routes
   * - routing
     - open: ``top_layer``, the 34 signal ports on the bond pads' TopMetal2
     - a tool row in ``signoff/pending``; the floorplan check holds the core's signal wires to Metal5
   * - record
     - fail: no ``runs/signoff.csv``
     - ``make signoff`` now records the figures

The project's own checks passed on the final database: the scan chains shift 2,512 cycles through all eight
chains; the four-state simulation passes; current density is 0.920 of the derated limit (the worst, a VDD
Metal1 rail at 0.322 mA/um, against 1.079 with sg13g2_buf_16 leaves in run 05); no clock trunk lacks double
width (573 trunks); utilization is 50.0% of the free area (1,143,023 um2 of cells).

The DRC run of the kit's deck with its extra rules took 93 minutes on run 05's layout, and they found nothing
(``extra0`` to ``extra5``). Sign-off now leaves them out, as a release run does above 10,000 cells.
