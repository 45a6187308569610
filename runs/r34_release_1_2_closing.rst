Runs 34 and 35: release 1.2 with the ECO stage
==============================================

Run 33 left release 1.2 with setup -0.509 ns on the TDM word register, hold and output hold misses at the
fast corner and 21 electrical items over, because it had no ECO stage (``r30_release_1_2.rst``). Runs 34 and
35 are ``make signoff`` with the ECO stage, after the changes below. Each change starts from a path or an item
of run 33's or run 34's sign-off.

Changes after run 33
--------------------

``f31f6e0``, RTL: the TDM transmit word. Run 33's five worst setup endpoints were all
``u_core_engine/tdm_tx_data``: after 5.6 ns of macro read at the slow corner, a ``sg13g2_mux2`` beside the read
pins selected the upstream or downstream slot buffer and drove about 680 um of wire west to an ``sg13g2_and2``
and the register, which sat beside the transmit FIFO's storage (x 619 to 834 um), its only load. The word is
now taken straight from each slot buffer's read data into a register of that buffer's own (``tx_up_word``,
``tx_dn_word``, 32 flops each, each behind its own clock gate that opens only for a push whose word that buffer
holds), and the select and the zero for a channel that no slot fed follow the registers, so the long wire
lies in the next cycle. On each push ``tdm_tx_data`` is the word that the old register held; between pushes it
is zero (specification, Clock gating; the comment in ``slot_core_engine``). The locked bench (16 of 16 items),
coverage, the gate activity check (176 gates, both new gates at 32 of 11,085 core edges) and the mutants (27 of
30 and 19 of 20 with the extra bench, the same draw as before) pass on it.

``f31f6e0``, flow: wide clock nets. Run 33's fanout items were eleven roots of gated trees, each an
``sg13g2_buf_16`` driving 16 ``sg13g2_buf_16`` leaf buffers. ``flow/post_cts.tcl`` now sorts the loads of any
clock buffer with more than eight along the longer side of their box, splits them into runs of at most eight,
and gives each run after the first a copy of the driver on the same input net at the run's centre: no level is
added. On run 32's tree database it split the same eleven nets; in run 34 it split five.

``dc1c8e6``, ECO stage: the antenna rounds. ``28a2d18`` lets the ECO's global route keep overflowing guides.
Run on a copy of run 32's routed database (trial from 03:09 to 04:01), the ECO added 630 cells, and its
detailed route reached 0 markers; the antenna round after it then stopped::

  [ERROR DRT-0352] Input route guides are congested.

because the antenna repair routes its diodes' nets again and, without ``-allow_congestion`` of its own, marks
the guides congested. The repair now takes that option too.

Run 34
------

``make signoff`` from an empty build folder: synthesis to the routes at ``f31f6e0``, then stopped as the ECO
stage began and started again at ``dc1c8e6``, which changes only ``flow/eco.tcl``, so the stages before it were
kept (their input hashes are unchanged) and the ECO stage ran from its start. Sign-off command and own checks
at ``dc1c8e6``, from 05:23 to 05:51 (the report at 05:45).

- Placement and trees: 36,652 cells from synthesis; the ``tx_up_word`` and ``tx_dn_word`` registers were placed
  in the channel between the slot buffers beside their read pins (x 829 to 1,524 um, y 1,953 to 1,980 um). The
  trees hold 1,340 trunk nets on double width; 308 lone sinks and 311 groups of far sinks got leaf buffers of
  their own; five wide clock nets were split. Setup +0.029 ns and hold +0.050 ns after the tree stage's repair
  (1,032 hold buffers).
- Global route: no overflow after 11 extra iterations (demand 440,943 of 2,863,789, 15.4%). Its repair took
  615 s for slew and capacitance and 876 s for setup and hold: setup +0.113 ns, hold stopped at -0.141 ns on
  ``u_pdm_capture/rising_bits[5]`` ``RESET_B`` (RSZ-0064, the two-corner view's artefact). The TDM word path
  is no longer among the worst.
- Detailed route: 0 markers, 0 antenna violations.
- ECO stage: its extraction read setup -0.976 ns on column 0's ``accumulator[45]`` and recovery -0.612 ns on
  ``u_tdm/period_ending[4]``, and hold -0.030 ns; the TDM word path was not among the 20 worst core clock
  endpoints (the 20th read +0.294 ns). It repaired slew and capacitance (90 resized, 28 buffers), setup to
  +0.095 ns (RSZ-0062: short of its 0.3 ns margin on ``u_hist1/u_bist/group_mismatch[11]``) and hold to
  +0.100 ns with 481 buffers: 509 cells added, 128 resized or moved, 1,407 nets edited. Its global route had no
  overflow this time; the detailed route reached 0 markers, and two antenna rounds (39 diodes, then the rest)
  ended at 0 markers. Its extraction after the routes read setup +0.077 ns and hold +0.009 ns.

Its sign-off command printed::

  SIGNOFF FAIL kenora (not signed off): 26 passed; failed: slack, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

- ``slack``: setup is met in every mode and corner (+0.077 ns at the slow corner, the core reset's recovery at
  ``u_slot_dn/u_bist_b/port_men``; ``shift`` +1.153 ns), and hold is met everywhere but one item: output hold
  on ``tdm_dout[0]`` against the forwarded ``tdm_bclk_out`` at the fast corner, -0.107 ns, on 4 of 10
  endpoints. The flow leaves hold against the forwarded clocks out in every two-corner session (the divided
  clocks' latency mixes the corners there), so no stage repairs it; release 1.1 had met it by its own margin.
  The other failing items were run 33's pending rows, under which nothing fails now.
- ``electrical``: capacitance and fanout pass in every mode and corner. Slew fails on two pins at the slow
  corner: ``u_slot_dn``'s ``B_BIST_MEN`` at 0.724 ns and ``B_BIST_REN`` at 0.666 ns, against the macro's 0.595
  ns. The ECO's buffer on ``B_BIST_MEN`` (``wire16791``, an ``sg13g2_buf_1``) was legalized at (919, 1,996) um,
  337 um west of the pin at (1,256, 2,021) um, because the rows of the channel beside the pin were full.
- Passed: lock, design, size, structure, placement, antenna, equivalence, bench, crossings (19 of 19), grid,
  parasitics, corners, coverage (99.05% lines, 98.89% branches), constraints, sdc, clocks, exceptions, macros,
  gate-level runs (24 of 24), power, IR, RTL, mutants (90.0%, 95.0%), DRC, LVS (26 of 26), goals. Routing is
  open on the ``routing:top_layer`` tool row alone.
- Own checks: scan shift (8 chains, 2,566 shift cycles), four-state simulation, BIST faults (918 runs), gate
  activity (176 gates), clock trunks (0 of 1,340 short), floorplan (53.4% of the free area),
  current density 0.592 (Metal1 inside pins, not judged: 1.002), and every hand-off view pass.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 28)
     - run 33 (no ECO stage)
     - run 34
   * - power in the peak window
     - 93.77 mW
     - 58.05 mW
     - 57.68 mW (goal at most 75.0: met)
   * - clock network, registers, combinational, macros, pads (sign-off)
     - 26.85, 36.55, 10.27, 12.62, 7.48 mW
     - 11.79, 13.81, 12.37, 12.61, 7.48 mW
     - 11.72, 13.62, 12.25, 12.62, 7.47 mW
   * - setup, slow corner, ``func`` and ``bist``
     - +0.221 ns
     - -0.509 ns
     - +0.077 ns
   * - setup, ``shift``
     - +1.573 ns
     - +0.078 ns
     - +1.153 ns
   * - hold, fast corner (registers)
     - +0.079 ns
     - -0.060 ns
     - met (``shift`` +0.009 ns)
   * - output hold, fast corner
     - met
     - -0.090 ns
     - -0.107 ns (``tdm_dout`` against ``tdm_bclk_out``)
   * - slew, capacitance, fanout
     - none over
     - 21 of 28 items over
     - 3 of 27 items over (2 slew pins at the slow corner, in 3 modes)
   * - clock pin slew at typical
     - 111.29 ps
     - 104.64 ps
     - 104.77 ps
   * - static IR drop
     - 0.42%
     - 0.29%
     - 0.32%
   * - current density at 1.25 times (``tests/check_em.py``)
     - 0.952
     - 0.635
     - 0.592 (Metal1 inside pins, not judged: 1.002)
   * - utilization of the free area (``flow/check_floorplan.tcl``)
     - 51.5% (run 21)
     - 52.7%
     - 53.4%
   * - placed cells, standard cell area
     - 1,177,918 um2
     - 53,581, 1,205,442 um2
     - 54,563, 1,221,211 um2
   * - scan
     - 8 chains, 2,554 cycles
     - 8 chains, 2,558 cycles
     - 8 chains, 2,566 cycles

The worst setup path, before and after: in release 1.1, +0.221 ns from ``u_slot_dn``'s ``B_DOUT[28]`` through a
``sg13g2_mux2_2`` and 185 fF of wire to ``u_core_engine/tdm_tx_data[28]``; in run 33 the same path from
``u_slot_up``'s ``B_DOUT[31]``, -0.509 ns over about 680 um; in run 34, +0.077 ns on the core reset's recovery
at ``u_slot_dn/u_bist_b/port_men``, and the TDM word path is off the list of worst paths.

Changes after run 34
--------------------

``7a8cc97``, two changes, each from one of run 34's failing items:

- Output hold against ``tdm_bclk_out``. ``flow/repair_hold.tcl``, the tree stage's hold repair, runs with the
  fast corner alone, where hold against a forwarded clock reads as sign-off reads it. It now takes back the
  flow's hold exception towards ``tdm_bclk_out`` in that session alone (``pdm_clk_out`` and ``b_clk_out`` keep
  theirs, and met at sign-off), and asks 0.2 ns of external hold of ``tdm_dout`` and ``tdm_fsync`` for this
  repair (``KENORA_OUTPUT_HOLD_MARGIN``, ``flow/config.mk``), since no later stage repairs them. On run 34's tree
  database the session read ``tdm_dout[0]`` at -0.345 ns with that margin (-0.145 ns without it, against
  sign-off's -0.107 ns), and the repair, 1,035 hold buffers against 1,032, left the worst of the three outputs
  at +0.110 ns with the margin.
- Slew after the ECO's legalization. ``flow/eco.tcl`` repairs slew, capacitance and fanout once more after its
  legalization, with placement estimates for the nets, and legalizes what that adds in the same way, so that a
  buffer carried away from its pin by full rows is seen again.

Run 35
------

``make signoff`` from an empty build folder at ``87c6340`` (``7a8cc97`` and the IR record's fix), on a new
machine, from 06:17. Its routing stages ran slower than run 34's (global-route repair 3,093 s against 1,491 s,
detailed route 1 h 33 min), and it did not reach sign-off.

- Placement and trees: the tree stage's hold session, with the fast corner alone, read ``tdm_dout[0]`` at
  -0.345 ns with the 0.2 ns margin, and its repair left the worst of the three outputs at +0.110 ns with 1,035
  hold buffers, as on run 34's tree database. Setup +0.029 ns after the tree stage.
- Global route: no overflow after 11 extra iterations (demand 440,945 of 2,863,789, 15.4%). Its repair took
  1,318 s for slew and capacitance (205 slew and 3 capacitance items; 100 resized, 92 buffers) and 1,775 s for
  setup and hold: setup +0.109 ns; hold began at -1.972 ns on ``u_tdm/period_ending[0]`` in the two-corner
  view (the divided clock's mixed latency, as in run 14), stalled there at -0.791 ns for about 1,300
  iterations, and ended on RSZ-0064 at -0.142 ns on ``u_pdm_capture/rising_bits[5]`` ``RESET_B``, as in run 34,
  keeping 2 hold buffers.
- Detailed route: 0 markers, 0 antenna violations after the diode rounds.
- ECO stage, first attempt: its extraction read setup -0.014 ns on column 0's ``accumulator[45]``, recovery
  -0.778 ns on ``u_tdm/period_ending[4]`` ``RESET_B`` and hold -0.056 ns. It repaired slew and capacitance (30
  buffers in 91 nets), setup to +0.099 ns (RSZ-0062, short of its 0.3 ns margin) and hold to +0.100 ns with 518
  buffers; legalization moved one cell 301.9 um. The second slew, capacitance and fanout repair of ``7a8cc97``
  then stopped the session::

    [ERROR EST-0104] inconsistent parasitics state

  A probe on the same database showed that a repair on placement estimates straight after the extracted
  parasitics and the incremental global route's start passes, so the state that fails comes from the repairs
  and the legalization between them; it was not found in the time left. ``4c6ce06`` withdraws the second repair,
  and the ECO stage ran again from the fill cells at 10:07 (548 cells added, 119 resized or moved, 1,467 nets
  edited, then every signal wire routed again). Its detailed route reached 0 markers and its antenna rounds
  ended at 0 markers (3 diodes); its extraction after the routes read setup +0.089 ns and hold +0.085 ns. Its
  own view still read 2.504 ns of slew on ``u_slot_dn``'s ``B_BIST_MEN`` against 0.595 ns, worse than run 34's
  sign-off reading. The run was stopped at 11:53, in the seal ring and fill step, before the sign-off command,
  so the sign-off figures of release 1.2 stay run 34's. ``r35_routed.png`` is this final database (flow target
  ``kenora-image``, ``IMAGE_STAGE=6_final IMAGE_WIDTH=800``).
- Output hold probe: on the routed layout before the ECO stage, with the fast corner alone, the extracted
  parasitics and the flow's constraints, and the flow's hold exception towards ``tdm_bclk_out`` taken back,
  ``tdm_fsync`` read +0.249 ns, ``tdm_dout[0]`` +0.396 ns and ``tdm_dout[1]`` +0.404 ns (run 34's sign-off:
  ``tdm_dout[0]`` -0.107 ns). This is the project's own reading, not sign-off's, whose constraints and
  extraction differ; the item stays in ``signoff/pending`` until a sign-off run reads it.
