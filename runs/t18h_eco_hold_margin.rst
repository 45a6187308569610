Trial t18h: the ECO's hold target covers its own rerouting
===========================================================

Run 17 missed hold by 0.2 ps at the fast corner on one SRAM data pin, ``u_slot_up`` ``A_DIN[1]``, from
``u_line_port/up_data_in[1]``. Before the ECO the fast corner alone read +0.055 ns there, above the flow's hold
margin of 0.05 ns, so the ECO's hold repair left it. The ECO then routes every signal net again, clock nets
included, and the new routes took 0.055 ns::

  u_core/u_slot_up/hold14376/X (sg13g2_dlygate4sd3_1)    0.2789   1.5523 ^
  u_core/u_slot_up/wire9644/X (sg13g2_buf_2)             0.0861   1.6383 ^
  u_core/u_slot_up/u_macro/A_DIN[1]                      0.0072   1.6456 ^
  kenora_sram_clkbuf_8/X (sg13g2_buf_8)                  0.1716   1.3598 ^   (capture clock)
  -0.0002   slack (VIOLATED)

Both buffers on the data path were in place before the ECO, so only the wires changed. The fast corner's hold
slack of run 17's final database, read with sign-off's parasitics in a session with that corner alone (worst
-0.0002 ns, as sign-off), was compared endpoint by endpoint with the ECO's list from before it:

.. list-table::
   :header-rows: 1

   * - endpoints under 0.2 ns before the ECO
     - change, worst
     - change, 0.1% quantile
     - change among the 150 under 0.1 ns, worst
   * - 10,783
     - -0.101 ns (column 0 ``hist1_pin_data[0]``, +0.163 to +0.062)
     - -0.048 ns
     - -0.055 ns

The ECO now repairs hold to 0.1 ns, twice the flow's margin, set in ``flow/eco.tcl`` beside its setup margin.
The trial ran the ECO on run 17's routed database before it, on four threads, up to its detailed placement
(not routed):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO at 0.05 ns (trial t17e)
     - ECO at 0.1 ns (trial t18h)
   * - hold endpoints repaired
     - 26
     - 155
   * - hold buffers inserted
     - 25
     - 127
   * - hold WNS in the ECO's view after repair
     - +0.051 ns
     - +0.100 ns
   * - setup WNS in the ECO's view after repair
     - -0.195 ns
     - -0.195 ns

The new buffers' nets are unextracted in the last two rows, and the routed figure waits for a whole run.
