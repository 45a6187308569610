Trial t14c: leaf buffers for lone clock sinks
=============================================

Trial t14b showed the cause of run 15's clock pin slew (243 ps at the typical corner against 150 ps): the tree
builder buffers only clusters of two or more sinks within its 50 um diameter and wires a single register
straight onto the branch net above, up to 865 um from its driver (``u_core_running_sync/q``). Moving such
registers (t14b) pulled port registers and lockup latches away from where the placer put them.

The tree hook (``flow/post_cts.tcl``, section LONE CLOCK SINKS) now leaves the placement alone. Each register
clock pin on a net that also drives tree buffers, and more than ``LONE_SINK_REACH`` (100 um, twice the
cluster diameter) from that net's driver, gets a ``sg13g2_buf_8`` of its own beside it. The pin then sees a
short leaf net, and it sits at the same depth as the registers behind the ordinary leaf buffers, one level
below the branch. On run 14's placement the hook found 44 such pins::

  post_cts: u_core/u_core_running_sync/q$_DFF_PN0_/CLK on a leaf buffer of its own, 865 um from clkbuf_7_112_0_b_clk_core_regs
  post_cts: u_core/u_framer_a/control_frame\[13\]$_DFFE_PN0P_/CLK on a leaf buffer of its own, 287 um from clkbuf_7_112_0_b_clk_core_regs
  post_cts: 44 lone clock sinks on leaf buffers of their own

The tree stage ran in full (``do-4_1_cts``, the hold session at the fast corner alone and the setup session
at the slow corner alone) on a copy of run 14's placement, with main's flow of commit ``dae5d2a`` plus this
change. Clock pin slew was read at the typical corner on the stage's database with ``func`` constraints,
propagated clocks and wire estimates from placement, clock gates' enable pins left out.

.. list-table::
   :header-rows: 1

   * - tree stage
     - worst register clock pin slew
     - pins over 150 ps
     - pins over 105 ps
     - setup skew, ``core_clk`` / ``line_clk``
     - hold buffers
     - setup WNS / TNS, slow alone
   * - run 14
     - 171.9 ps (``u_core_running_sync/q``)
     - 2
     - 8
     - 0.874 / 0.853 ns
     - 524 (mixed corners)
     - -0.082 / -0.122 ns
   * - trial t14c
     - 85.0 ps (``u_divider/mic_level``)
     - 0
     - 0
     - 0.874 / 0.853 ns
     - 447 (fast alone)
     - -0.081 / -0.122 ns

Run 15's routed figure on such a net was about 1.4 times the tree estimate, so the worst pin should stay near
120 ps after routing. Routing and sign-off were not run on this tree, and the netlist is run 14's, before the
BIST change. OpenROAD's timing graph did not take the new buffers' delay in the session that inserts them
(the buffer read zero delay until the database was read again), so the repair that follows in that session
sees the old arrival at these 44 pins; the hold and setup sessions after it read the database afresh.

Trial t16g rebuilt the tree on run 16's netlist (after the BIST change) with this hook: 35 lone sinks got a
buffer, and the tree stage's worst register clock pin slew read 62.6 ps, none over 105 ps, where run 16's own
tree, built without the hook, read 180.1 ps on ``u_clock_reset/u_core_reset_sync/stage1`` with 2 pins over
150 ps (the same reading on both databases).
