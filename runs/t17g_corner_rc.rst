Trial t17g: each corner's capacitance in the global-route repair
================================================================

Every repair before the ECO estimates wires with the platform's nominal RC at both corners, and sign-off's slow
corner carries 1.12 times the capacitance. Run 17's global-route repair met setup at +0.029 ns on its
estimates, and the ECO then read the extracted layout at -0.596 ns (column 0's accumulator), -0.294 ns (the
core engine's ``tdm_tx_data``) and -0.196 ns (the BIST compare at ``u_slot_up``) with the scaled slow corner.
The ECO cannot buffer those paths, so the earlier repair must see them.

``flow/corner_rc.tcl`` reads the platform's ``set_layer_rc`` and ``set_wire_rc`` lines and sets them again for
each corner with the capacitance scaled (``KENORA_C_SCALE_SLOW`` 1.12, ``KENORA_C_SCALE_FAST`` 0.88).
``flow/pre_global_route.tcl`` sources it, so the global-route repair uses it (``0af20b2``). The trial ran the
global-route stage on run 17's tree database with that hook, on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - trial t17g
   * - setup endpoints under 0 before the repair
     - 116
     - 396
   * - setup after the repair, slow corner, global routes
     - +0.029 ns, 2 buffers, 10 resized
     - +0.005 ns, 13 buffers, 38 resized
   * - hold repair with both corners loaded
     - 319 s, 2 buffers, stops at -0.626 ns
     - 944 s, 2 buffers, stops at -1.470 ns
   * - antenna diodes inserted
     - -
     - 113

The hold figures are the mixed view's artefact on ``u_pdm_capture`` reset removal (trial t16e), now wider.
Detailed routing, the ECO and sign-off were not run on the trial, so whether the three paths above meet at
sign-off is not known yet; the next whole run takes it.
