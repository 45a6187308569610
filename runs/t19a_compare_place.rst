Trial t19a: BIST compare registers beside their compare gates
==============================================================

Run 18 missed setup by 0.047 ns on one endpoint, ``u_core/u_slot_dn/u_macro/B_DOUT[14]`` into
``u_core/u_slot_dn/u_bist_b/group_mismatch[3]``. Its build folder was not kept, so the path was read on
run 19, a ``make signoff`` at ``6309a0e`` (the inputs of run 18 and documentation changes only), stopped during
global routing once the cause was found. The read used the tree database ``4_cts.odb`` with the slow corner
alone and placement parasitics (OpenROAD ``report_checks``, propagated clocks)::

  u_core/u_slot_dn/u_macro/B_CLK                        2.088
  u_core/u_slot_dn/u_macro/B_DOUT[14]     26 fF  5.604  7.692   macro read
  u_core/u_slot_dn/u_bist_b/_53_/Y  nor4_2  4 fF  0.062  7.757
  u_core/u_slot_dn/u_bist_b/_55_/Y  a221oi_1 32 fF 0.711  8.485   slew 0.700 ns
  group_mismatch[3] setup 0.514 ns (sg13g2_sdfrbpq_1, after that slew)       slack +0.320 ns

``u_slot_up``'s group 3 read +0.193 ns in the same way (``a221oi_1`` driving 39 fF through 0.789 ns). The
compare gates sat over their macro pins, but the registers did not: the four registers of groups 0 to 3 of
``u_slot_dn`` lay between x = 918 and 980 um, while group 3's gate stood at x = 1,151.5 um, 170 um away.
Global placement sees a register's D side as one two-pin net and its Q side as three pins (the NOR into the
port's mismatch flag, at x = 982 um for groups 0 to 3, and the scan chain), and draws it towards the Q side.
Timing-driven placement is off in this flow, and at +0.3 ns the path was not critical to any repair before
routing. After routing, the weak gate's longer wire and the slow corner's scaled capacitance took the rest:
run 18's sign-off read -0.047 ns. The Q side has a whole clock cycle.

Fix (``64c48a4``): ``flow/compare_place.tcl``, sourced before detailed placement, puts each of the 96 compare
registers on its D driver's place, and the legalizer moves it to the nearest free site. It stops when it finds
no compare register, or one whose D pin has no driver.

The trial started from run 19's ``3_4_place_resized.odb`` and ran detailed placement, the placement repair
and the tree stage as the Makefile does, on four threads. The hook moved 96 registers, the farthest 216.6 um.

.. list-table::
   :header-rows: 1

   * - figure (tree database, slow corner alone, placement parasitics)
     - run 19
     - t19a
   * - ``u_slot_dn`` ``group_mismatch[3]``
     - +0.320 ns (``a221oi_1`` drives 32 fF, 0.711 ns)
     - +0.734 ns (7 fF, 0.153 ns)
   * - ``u_slot_up`` ``group_mismatch[3]``
     - +0.193 ns (39 fF, 0.789 ns)
     - +0.904 ns (6 fF, 0.144 ns)
   * - worst compare endpoint
     - +0.193 ns (``u_slot_up``)
     - +0.211 ns (column 1 ``u_hist0`` ``group_mismatch[0]``)
   * - worst setup slack, every clock
     - +0.046 ns
     - +0.002 ns
   * - hold buffers of the tree stage
     - 473
     - 473

The worst compare is now a column macro's: ``A_DOUT[0]`` of column 1's ``u_hist0`` reaches its compare gates
through three ``sg13g2_buf_4`` wire buffers (0.60 ns), because the read data also feed the column's datapath
and the gates sit away from the pins. The registers are beside their gates there already. That path and the
tree stage's worst (+0.002 ns, a functional path) are what the whole run (run 20) has to carry through routing.
