Trial t17e: antenna diodes set aside in the ECO's fanout repair
===============================================================

Run 17's ECO left setup at -1.507 ns in its own extraction after routing (TNS -275.5 ns), from -0.596 ns
before it. The worst paths run from the core reset synchronizer into the TDM transmit FIFO's storage::

  u_core/fanout8262/X (sg13g2_buf_4)      1 load
  fanout15556/X       (sg13g2_buf_1)    214 fF   1.346 ns slew   1.021 ns
  fanout15555/X       (sg13g2_buf_1)    123 fF   0.777 ns slew   0.965 ns
  ...
  slack -1.010 ns at the slow corner on the flow's nominal extraction

``fanout15556`` and ``fanout15555`` are new in the ECO. Before it, ``u_core/fanout8262`` drove 13 pins: 8 loads
and 5 antenna diodes that the router had added after the last repair. The Liberty fanout limit of 8 counts the
diodes, so the ECO's ``repair_design`` found 12 fanout violations and split each net behind sg13g2_buf_1
buffers. Their nets had no parasitics in the ECO's session (the ECO reads extracted parasitics, and new nets
have none), so its setup repair saw nothing wrong, and they were routed long. Sign-off sets antenna diodes
aside for fanout. Run 16's miss on the same branch went through two such buffers too (``fanout15580``,
``fanout15581``).

The fix takes each sg13g2_antennanp off its net while ``repair_design`` runs and puts it back after (``ede4ea8``).
The trial ran the ECO's first steps, up to its setup repair, on run 17's routed database before the ECO, with
the slow corner alone and its scaled parasitics, on one thread.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17's ECO
     - trial t17e
   * - fanout violations found by the repair
     - 12
     - none
   * - buffers inserted by the repair, nets repaired
     - 44 in 92
     - 28 in 72
   * - worst path through ``u_core/fanout8262`` in the ECO's view after its setup repair
     - not read (the buffers of the fanout repair sat on it)
     - +0.419 ns
   * - setup WNS in the ECO's view after its setup repair
     - -0.195 ns
     - -0.195 ns (``u_slot_up/u_bist_b/group_mismatch[3]``)

The trial was not routed, so the new buffers' nets are still unextracted in the last two rows. The BIST compare
at ``u_slot_up`` stays: its last gate, a sg13g2_a221oi_1, drives 62 fF of wire to the group register with
1.26 ns of slew, and the ECO's setup repair buffers no net (``makeBufferedNet failed`` on the macro's outputs,
0 buffers in every pass). Trial t17g repairs it before routing.

A whole ECO with the fix was then run on run 17's routed database at ``8a8fc54``, on eight threads: its repair
left the 176 diodes out, found no fanout violation, inserted 24 buffers in 78 nets, repaired setup to
-0.195 ns and hold with 25 buffers to +0.051 ns in its view, and routed clean (0 markers, 0 antenna nets). It
then stopped at the supply check, as it must on run 17's layout, where ``u_pad_vss_w0`` has no joint of its
own::

  [ERROR FLW-0952] 1 core supply pads lack their own joint onto their ring (9 um, 20 TopVia2 cuts).

so it wrote no database, and its extraction after routing, which read run 17's worst path as sign-off did,
was not run. The routed figure therefore waits for the next whole run.
