Run 36: release 1.3, three mends at the pins
============================================

Release 1.2's RTL lost or corrupted data at the pins in two legal cases and misreported ``MAC_CYCLES`` in a
third, and its crossing check waived ``bist_en`` as a static input although it can rise and fall in traffic.
Release 1.3 is release 1.2 with those mends, laid out once from synthesis: run 36, ``make signoff`` from an empty
build folder on a new machine.

Changes
-------

RTL, each with a run of the extra bench (``tests/kenora_extra_tb.sv``) that fails on release 1.2's RTL and
passes on release 1.3's:

- ``b_enable`` switch (``e645dab``). ``b_enable`` loaded on the gated clock of ``dn_frame_start``, which framer A
  registers from position 0, so framer B's source changed at position 2: a clear sent the sync word as
  ``16'hDB4E`` (or ``16'h5B4E``, as the ``b_rx`` bit falls), made no upstream superframe start, inserted row
  s - 1's words and wrote zero over the words that the last forwarded superframe had extracted. ``b_enable`` now
  loads as the A count wraps, framer B's stage-1 select follows one edge later, and the transmit enables take
  it through three flops, so that ``b_tx_en`` and ``a_tx_en`` change as downstream bit 0 is launched. Framer B
  acts on no slot or response frame of a stream taken up part way until its next bit 16 (``scrambler_valid``),
  which a probe showed to be needed as well: a clear with the node below's bit 0 at A bit 945 to 1,007 ran our
  response frame on over the originated sync word, and a set taken up after bit 16 descrambled slots from the
  wrong state. Run ``b_enable_switch``: 8 errors on release 1.2 (sync word ``db4e``, insert slots of row 16 in
  superframe 17, zero in TDM frame 18), 339 checks passing on release 1.3.
- Catch-up after BIST or a core reset (``b262623``). The catch-up wrote all 64 words of every row from the frozen
  write index to n + 2, zero for every slot that is not insert, including row n, into which the line side was
  extracting in the same superframe. Extract slots are now written only in the two rows ahead of the step's A
  index. Run ``bist_catchup``: on release 1.2, channels 0 and 1 of row n read zero after a seven-row catch-up,
  and all four channels of row n after a core reset that cuts a catch-up short; 61 checks pass on release 1.3.
- ``MAC_CYCLES`` (``59d7548``). The sequencer counted a frame from one quarter-0 arrival to the next, which with
  two columns falls inside the compensation passes, so a shifted arrival moved busy cycles into one window, and
  it sent a value only when the maximum grew, so a line reset left the line side's copy at zero. The frame now
  runs between writes of quarter 1's first word, in the columns' idle time, and the held maximum is sent after
  every counted frame. Run ``mac_cycles_reset``: 1,104 after a line clock gap and 0 after a line reset on release
  1.2; 1,055 in every read on release 1.3, after line resets at both parities of the core's toggle. The
  workload figure ``mac_cycles`` reads 1,055 (release 1.2: 1,056).

Constraints and sign-off configuration (``1b35e15``): ``bist_en`` is no longer held by case analysis in
``func``; its path to the two synchronizers is bounded by one line period without a hold check, as ``rst_n``'s,
and its crossing entry is the synchroniser scheme instead of static, so the crossing check sees what it drives.

Flow:

- ``731809c``, ECO stage: a new or resized cell that legalization carries more than 20 um goes back to its place,
  the locked cells within 40 um of it are freed, and the rows are legalized again. Run 34's slew items came from
  a buffer legalized 337 um from ``u_slot_dn``'s ``B_BIST_MEN``. Tried on run 36's tree database with five cells
  of that BIST port stage put on top of one another: carried up to 25 um at first, 4 to 10 um after 201 locked
  cells around them were freed.
- ``82193ee``, global-route repair: setup alone. Its hold repair, with both corners loaded, stalled in run 36's
  first attempt at -1.167 ns on ``u_scheduler/dn_channel[43]`` ``SCD`` and legalized all 52,674 cells every few
  iterations (50 iterations in 12 minutes; run 35's had stalled for about 1,300 iterations and kept 2 buffers).
  Hold is repaired at the tree stage and in the ECO stage, each with the fast corner alone deciding what counts.
  The attempt was stopped and the route stage run again from the tree database.

Run 36
------

``make signoff`` from an empty build folder at ``b262623`` (the RTL, constraints and ECO change above, before the
later bench runs and documents), on a new machine, from 23:05; the route stage again at ``82193ee`` and the ECO
stage at ``58d2a20``. The machine is several times faster than the last one: synthesis took 1 minute, placement
and the tree stage 9, global route 18 and detailed route 36.

- Placement and trees: 35,965 instances from synthesis; the placement repair inserted 422 hold buffers. The tree
  stage's hold session, with the fast corner alone, began at -1.303 ns (``tdm_dout[0]`` against ``tdm_bclk_out``
  with the 0.2 ns margin) and left +0.045 ns with the margin with 916 buffers; setup +0.047 ns after the tree.
- Global route, first attempt: setup repaired to +0.079 ns (RSZ-0062, short of its 0.1 ns margin), then the hold
  repair stalled (above) and the stage was stopped at 23:49.
- Global route at ``82193ee``: no overflow after 10 extra iterations (demand 436,975 of 2,863,789, 15.3%); slew
  and capacitance repair 836 s (212 slew items; 103 resized, 100 buffers in 109 nets), setup +0.079 ns, no hold
  repair. 18 minutes in all.
- Detailed route: 0 markers after 8 iterations (36 minutes), and 0 after two antenna rounds.
- ECO stage, first attempt at ``731809c``: its extraction read setup -0.551 ns and, with the fast corner alone,
  hold -0.352 ns (14,171 endpoints under 0.2 ns). It repaired slew and capacitance (140 slew and 15 capacitance
  items; 89 resized, 8 buffers), setup to +0.295 ns and hold to +0.100 ns with 964 buffers. Legalization carried
  257 cells over 20 um; freeing the 12,788 locked cells around them moved 1,754 and edited 4,564 nets, the global
  route ended congested, and the detailed router stood at 1,096 to 1,433 markers from its 16th to 18th iteration.
  The stage was stopped at 01:42 and ``58d2a20`` leaves hold buffers out of the freeing.
- ECO stage at ``58d2a20``: the same repairs; 33 carried cells back in place with 1,812 cells freed, 29 of them
  ending within 9 um of their places and four repair buffers 40 to 106 um away (``u_slot_dn/wire16016`` 106 um);
  972 cells added, 398 resized or moved, 2,743 nets edited. The global route had no congestion, the detailed
  route reached 0 markers after 5 iterations, and the antenna rounds went from 44 violations to 3, 2 and 1.
- ECO extraction after the routes: setup +0.225 ns; its own electrical list held no pin over but the pads.
- Sign-off command and own checks at ``58d2a20``, from 02:55 to 03:17.

Its sign-off command printed::

  SIGNOFF FAIL kenora (not signed off): 25 passed; failed: antenna, slack, electrical; open: routing; not
  applicable: frozen, rebuilt, levels, faults, record

- ``antenna``: one net, ``gen_column[0].u_column/u_multiplier/u_level2_2/net15908``, Metal2 ratio 216.23 against 200
  at ``wire15908/A``. The ECO's five antenna rounds went from 44 violations to 3, 2, 1 and 1.
- ``slack``: setup is met in every mode (+0.225 ns in ``func`` and ``bist``, ``shift`` +1.857 ns). Hold misses at
  the fast corner on 14 of 21,187 endpoints, -0.049 ns at worst, all line-side BIST port commands into the slot
  buffers' ``A_BIST`` pins (``u_slot_up/u_bist_a/port_ren`` to ``A_BIST_REN``), whose registers drive the macro
  pin with nothing between against a hold time of 0.131 ns. Output hold: ``tdm_dout`` and ``tdm_fsync`` now pass
  (run 34: -0.107 ns), and ``b_tx`` against ``b_clk_out`` misses by 0.012 ns.
- ``electrical``: slew on two hold buffers' inputs (``u_mbist_line/hold16838`` 2.714 ns, ``u_slot_dn/hold14097``
  2.672 ns, against 2.507) and on ``u_line_port/dn_data_in[31]`` (2.669 ns), and capacitance on
  ``dn_data_in[31]`` (424.2 fF), ``u_slot_dn/u_bist_b/port_address[0]`` (364.7 fF) and ``wire16018`` (339.2 fF),
  against 300 fF, all in the full rows around the slot buffers. The three slew pins and the largest capacitance
  are one net: ``dn_data_in[31]`` at (1,191, 1,981) um drives ``hold14097``, which the tree stage placed 160 um
  away, and the ECO's ``hold16838``, legalized at (1,057, 1,693) um, about 420 um away (read from the tree and
  final databases after the run). Run 34's items at ``B_BIST_MEN`` and ``B_BIST_REN`` pass.
- ``crossings``: 20 of 20, with ``bist_en`` checked under the synchroniser scheme; only ``test_mode`` is listed as
  static and not verified.
- Passed besides: lock, design, size, structure, placement, grid, equivalence, bench, parasitics, corners,
  coverage (99.06% lines, 98.91% branches), clocks (clock pin slew 93.36 ps), constrained, sdc, exceptions,
  macros, gate-level runs (24 of 24), power (57.72 mW), IR (0.28%), mutants (90.0%, 95.0% with the extra bench),
  RTL, DRC, LVS (26 of 26) and goals. Routing is open on the ``routing:top_layer`` tool row alone.
- Own checks: scan shift (8 chains, 2,568 shift cycles), four-state simulation, BIST faults (918 runs), gate
  activity (176 gates), clock trunks (0 of 1,321 short), floorplan (53.1% of the free area), current density
  0.810 (Metal1 inside pins, not judged: 0.801) pass. Of the hand-off views, ``kenora_chip_func.sdc`` failed its
  check: ``check_setup`` lists the two ``bist_en`` synchronizers' first stages as unconstrained endpoints, since
  ``bist_en`` is now bounded by ``set_max_delay`` alone, and the check accepted that only at inputs. The check
  now accepts a register input whose every path is so bounded (``tests/check_handoff_sdc.tcl``); see below.

.. list-table::
   :header-rows: 1

   * - figure
     - run 34 (release 1.2)
     - run 36 (release 1.3)
   * - power in the peak window
     - 57.68 mW
     - 57.72 mW (goal at most 75.0: met)
   * - setup, slow corner, ``func`` and ``bist``
     - +0.077 ns
     - +0.225 ns
   * - setup, ``shift``
     - +1.153 ns
     - +1.857 ns
   * - hold, fast corner (registers)
     - met
     - -0.049 ns (14 ``A_BIST`` pins)
   * - output hold, fast corner
     - -0.107 ns (``tdm_dout``)
     - -0.012 ns (``b_tx``)
   * - slew, capacitance, fanout
     - 3 of 27 items over
     - 12 of 28 items over (3 slew and up to 3 capacitance pins)
   * - antenna
     - pass
     - 1 net
   * - clock pin slew at typical
     - 104.77 ps
     - 93.36 ps
   * - static IR drop, current density
     - 0.32%, 0.592
     - 0.28%, 0.810
   * - utilization of the free area
     - 53.4%
     - 53.1%
   * - placed cells, standard cell area
     - 54,563, 1,221,211 um2
     - 53,847, 1,215,537 um2
   * - ``mac_cycles``
     - 1,056
     - 1,055

Excerpts of sign-off's reports (``timing/func/fast_1p32V_m40C/hold.rpt``, ``antenna/antenna.rpt``,
``timing/func/slow_1p08V_125C/max_slew.rpt`` and ``max_capacitance.rpt``)::

  u_core/u_slot_up/u_bist_a/port_ren$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)       1.0159
  u_core/u_slot_up/u_bist_a/port_ren$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.1546   1.1705
  u_core/u_slot_up/u_macro/A_BIST_REN (RM_IHPSG13_2P_256x32_c2_bm_bist)      1.1718   data arrival time
  u_core/u_slot_up/u_macro/A_BIST_CLK                                        1.0761
  library hold time                                                  0.1313   1.2208   data required time
                                                                             -0.0490   slack (VIOLATED)

  u_core/gen_column[0].u_column/u_multiplier/u_level2_2/net15908, Metal2 at wire15908/A:
    cumulative area ratio 216.23, required 200.00 (VIOLATED)

  u_core/u_mbist_line/hold16838/A                    2.507  2.714  -0.207 (VIOLATED)
  u_core/u_slot_dn/hold14097/A                       2.507  2.672  -0.164 (VIOLATED)
  u_core/u_line_port/dn_data_in[31]$_DFF_PN0_/Q      2.507  2.669  -0.162 (VIOLATED)
  u_core/u_line_port/dn_data_in[31]$_DFF_PN0_/Q      300.0  424.2  -124.2 fF (VIOLATED)
  u_core/u_slot_dn/u_bist_b/port_address[0]$_DFF_PN0_/Q  300.0  364.7  -64.7 fF (VIOLATED)
  u_core/wire16018/X                                 300.0  339.2  -39.2 fF (VIOLATED)

DRC: 0 markers (935 at bond pads inside black boxes, not counted); LVS 26 of 26; router 0 markers.

The hand-off SDC check, mended after the run, was run again on run 36's database with every view (``make
handoff``: all pass), and ``make check-handoff-cases`` showed each hand-off check still failing on its bad input.

What failed or went unchecked: the three failing checks above; the cut response frame on a clear of ``b_enable``
with the node below's bit 0 late in the superframe, and upstream slots after a catch-up, have no test of their
own.

To come: a jumper round after the diode rounds for the last antenna net; room beside the slot buffers' pins for
the ECO's hold buffers, whose far placement is behind the slew and capacitance items; hold repair of the
``A_BIST`` pins and of ``b_tx`` and ``b_tx_en`` against ``b_clk_out`` in a fast-corner session.
