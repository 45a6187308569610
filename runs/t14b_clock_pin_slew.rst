Trial t14b: clock pin slew of lone registers
============================================

Sign-off read 239 ps of clock pin slew at the typical corner on run 14 and 243 ps on run 15, both on
``u_core/u_core_running_sync/q``, against the specification's 150 ps. Run 15 had two more pins over the limit::

  242.83 ps (at most 150), u_core/u_core_running_sync/q$_DFF_PN0_/CLK; 3 of 9794 pins over
  171.2 u_core/u_cic_fifo/u_fifo/storage[15][7]$_DFFE_PP_/CLK
  164.3 u_core/u_framer_a/control_frame[13]$_DFFE_PN0P_/CLK

Cause
-----

We traced the pin up its tree on run 14's ``4_cts.odb`` with wire estimates from placement, and on run 15's
extracted database. The flop hangs directly on a bottom branch net of the line clock's H-tree, with no leaf
buffer::

  clkbuf_7_112_0_b_clk_core_regs/X (sg13g2_buf_8) -> clknet_7_112_0_b_clk_core_regs: 8 loads, 923 um half
  perimeter, 211 fF estimated (233 fF extracted); q/CLK 865 um from the buffer, 172 ps (243 ps extracted)

The two stages of the synchronizer were placed 177 um apart, and each was at least 149 um from any other line
clock register. The tree builder buffers only clusters of two or more sinks within its 50 um diameter, and
wires a cluster of one straight onto the nearest branch net that the H-tree assigns it. Clustering also leaves
single registers among full clusters (``u_mbist_core/bist_men``, 846 um from its buffer, 153 ps).

Fix
---

The trial moved, in ``flow/pre_cts.tcl``, each register that has no other register of its clock net within 50 um beside the
nearest one, and legalized. On run 14's placement it moved 12, among them ``u_core_running_sync/q`` (177 um),
two lockup latches (314 and 580 um) and ``u_tdm/tdm_dout[1]`` (120 um). It also set a second clustering
level, which groups leaf buffers and single registers within 200 um.

Results
-------

Clock tree stage rerun on a copy of run 14's placement (``make do-cts``), then read at the typical corner with
``func`` constraints, propagated clocks and wire estimates from placement.

.. list-table::
   :header-rows: 1

   * - tree
     - worst clock pin slew
     - pins over 150 ps
     - pins over 105 ps
     - ``u_core_running_sync`` q, stage1
     - ``line_clk`` latency (rise)
     - ``line_clk`` skew (rise)
   * - run 14
     - 171.9 ps
     - 2
     - 8
     - 171.9, 116.4 ps
     - 1.881 to 2.306 ns
     - 0.425 ns
   * - moves only
     - 194.7 ps (``bist_men``)
     - 2
     - 4
     - 29.4, 29.4 ps
     - 1.890 to 2.315 ns
     - 0.425 ns
   * - second level only
     - 152.3 ps
     - 2
     - 3
     - 152.2, 152.3 ps
     - 1.893 to 2.348 ns
     - 0.454 ns
   * - both
     - 142.7 ps (``u_mbist_core/address[7]``)
     - 0
     - 1
     - 36.1, 36.1 ps
     - 1.897 to 2.366 ns
     - 0.469 ns

Run 15's extracted pin read 243 ps where run 14's tree estimate read 172 ps, so the routed figure runs about
1.4 times the tree estimate on such a net. ``u_mbist_core/address[7]`` is still a single register on a branch
net (875 um, 228 fF) and may read near 200 ps after routing, so the clock slew check is not shown closed. The
tree step's slow corner setup slack was -0.121 ns against -0.127 ns in run 14. Routing and sign-off were not
run on this tree, and the netlist is run 14's, before the BIST change of ``02ea48d``.

The change is not taken into the flow. The moves pull registers that the placer put by their pads or chains
(an output port register by 120 um, lockup latches by up to 580 um), and the worst pin would still read about
200 ps after routing. Trial t14c gives lone sinks a leaf buffer instead (``t14c_lone_clock_sinks.rst``).
