Trial t16e: the ECO with each corner's parasitics, on run 16's routed database
==============================================================================

Run 16 missed setup by 0.321 ns at sign-off on paths that the ECO's own extraction read at +0.040 ns. The ECO
read the kit's nominal extraction at both corners, while sign-off's slow corner carries 1.12 times the
capacitance and its fast corner 0.88 times. The trial ran main's ECO (``7362383``: one copy of the parasitics a
corner, capacitance unit scaled, setup margin 0.2 ns) on run 16's routed database before its ECO, on four
threads, and was stopped in the ECO's detailed routing once the repair had been read.

.. list-table::
   :header-rows: 1

   * - figure at the ECO's start
     - run 16's ECO, nominal at both corners
     - trial t16e, each corner scaled
   * - setup WNS, slow corner
     - +0.223 ns after its repair (margin 0.4 ns)
     - -0.664 ns before its repair, +0.127 ns after it (margin 0.2 ns)
   * - hold WNS, both corners loaded
     - -0.085 ns
     - -0.355 ns (``u_pdm_capture/falling_bits[4]`` reset removal)
   * - hold repair
     - 13 buffers, +0.050 ns
     - 0 buffers: it stalled at -0.594 ns on the same endpoint and undid its moves

With the fast corner alone, the same database reads +2.280 ns on that endpoint and +0.006 ns at worst::

  corners: fast          worst slack min 0.006
  corners: slow fast     worst slack min -0.355

The two-corner session gives a divided clock the slow corner's latency up to its divider at the fast corner too
(sign-off help, closing), and the scaled parasitics widen that gap. The ECO now lists, in a session with the
fast corner alone, every endpoint within 0.2 ns of hold slack (``flow/eco_hold_view.tcl``) and takes hold as
false at the other endpoints that its own view has within that reach (``4bf9ed1``, ``677db7c``). A truncated
copy of the ECO on the same database then left 23 endpoints out and repaired the remaining 39 hold misses
with 38 buffers to +0.051 ns. Run 17 took both changes. The trial's sign-off timing was not run.
