Run 17: corner parasitics in the ECO, hold at the fast corner alone, the stitch past synchronizers
===================================================================================================

Run 16 left three misses that each had a cause in the flow rather than in the design:

- Setup missed by 0.321 ns on 16 endpoints, the core reset synchronizer's output into the TDM transmit FIFO's
  write logic through weak fanout buffers. The ECO's own extraction read +0.040 ns on the same path after its
  repair. Its parasitics were the kit's nominal extraction at both corners, while sign-off takes the slow
  corner at maximum RC (capacitance 1.12 times nominal in its parasitics) and the fast corner at minimum RC
  (0.88 times). The path's ten buffers drive 50 to 320 fF each, mostly wire, so the 12% showed in full.
- The scan stitch made the first stage of ``u_line_por_sync`` the last flop of its tree in chain 3, so that
  stage fed the lockup latch ``scan_lockup_3_0`` as well as its second stage, which the crossing check
  rejects. The stitch moved only a chain's last flop off a first stage, not a tree's last flop before a
  lockup.
- Clock pin slew of 165 ps on ``u_core_running_sync``, fixed since ``57d9a40`` (leaf buffers for lone sinks)
  but not yet in a whole run.

Fixes
-----

- ECO parasitics (``7362383``): the extraction session writes one copy of the parasitics a corner with the
  capacitance unit scaled (``KENORA_C_SCALE_SLOW`` 1.12, ``KENORA_C_SCALE_FAST`` 0.88), and the ECO reads each
  with ``read_spef -corner``. Its setup margin, which had stood in for the difference, falls from 0.4 to
  0.2 ns; the rest covers the new routes of the edited nets.
- ECO hold (``4bf9ed1``, ``677db7c``): with the scaled parasitics the two-corner session read hold at
  -0.355 ns on ``u_pdm_capture`` reset removal, where the fast corner alone reads +2.280 ns, and its hold
  repair stalled there and inserted nothing (a trial of the ECO on run 16's routed database). A session with
  the fast corner alone (``flow/eco_hold_view.tcl``) now lists every endpoint within 0.2 ns of hold slack, and
  the ECO takes hold as false at the others that its own view has within that reach.
- Scan stitch (``7362383``): no synchronizer first stage (a register named ``stage1`` without an index) ends
  a run of flops on one tree. On run 16's placement it puts ``u_line_por_sync/stage2`` after ``stage1`` at
  the end of chain 3's line tree run.
- ``make signoff`` runs the project's own checks beside the sign-off command, and the routing stages and the
  command take ten threads.

Run 17 is ``make signoff`` from an empty build folder. It started at ``7362383``. During detailed routing,
before its final stage began, the checkout moved to ``231be45``, which adds the ECO's hold selection and
changes no input of the stages up to routing: their content hashes at ``231be45`` equal those the run had
computed at ``7362383``. Every stage from the ECO on, and the sign-off command, ran at ``231be45``.
The run took ten threads. Its sign-off step, the hand-off views, the IR and current density record
(``r17_ir_em.rst``) and the pad list were made from its results: the first by ``make signoff``, the others at
``0af20b2`` by the flow targets ``kenora-handoff`` and ``kenora-handoff-check``, ``make ir-record`` and
``make pad-list``, reading its final database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - figures
   * - synthesis to placement
     - 00:59 (12 min)
     - chain 3: ``u_line_por_sync/stage2`` ends the line tree's run after ``stage1``; 4 lockup latches
   * - clock trees
     - 01:04 (5 min)
     - 29 lone sinks get a leaf buffer; hold +0.048 ns with the fast corner alone after 473 buffers; setup
       +0.046 ns with the slow corner alone
   * - global route
     - 01:32 (28 min)
     - setup +0.029 ns on nominal estimates; the hold repair with both corners loaded ran 319 s and stopped
       at -0.626 ns on the mixed view's artefact
   * - detailed route and antennas
     - 02:51 (79 min)
     - 0 markers after four antenna rounds
   * - ECO, final report, GDS
     - 03:48 (57 min)
     - before: setup -0.596 ns, hold -0.329 ns in its two-corner view; 20 endpoints false for hold; 44
       buffers from the slew, capacitance and fanout repair, setup repair to -0.195 ns, 26 hold buffers to
       +0.051 ns; after routing: setup -1.507 ns, TNS -275.5 ns
   * - seal ring and fill
     - 04:17 (29 min)
     -
   * - sign-off command, own checks beside it
     - 04:49 (32 min)
     - see below

Sign-off
--------

::

  SIGNOFF FAIL kenora (not signed off): 25 passed; failed: crossings, slack, clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Crossings and clocks failed only because their pending rows had nothing under them: the synchronizer's
first stage no longer feeds a lockup latch, and the worst clock pin slew at the typical corner is 112.9 ps
against 150 ps. Both rows are removed. ``routing`` is open on its tool row (the 34 signal ports on the bond
pads' TopMetal2). What fails is slack::

  fail setup/func/slow_1p08V_125C: -1.5066 ns, u_core/u_clock_reset/u_core_reset_sync_rst/stage2$_DFF_PN0_/Q
       to u_core/u_tdm_tx_fifo/u_fifo/storage[15][29]$_DFFE_PP_/D; 471 of 20958 endpoints miss, by 275.5 ns in all
  fail hold/func/fast_1p32V_m40C: -0.000235 ns, u_core/u_line_port/up_data_in[1]$_DFFE_PN0P_/Q
       to u_core/u_slot_up/u_macro/A_DIN[1]; 1 of 20901 endpoints miss

and the same in ``bist`` (setup and hold) and ``shift`` (hold). The ECO's extraction after its routing read the
same -1.507 ns as sign-off, so the corner parasitics close the gap between the two views that run 16 showed
(+0.040 against -0.321 ns). The miss itself is new and the ECO's: its fanout repair counted the antenna
diodes that the router had added, split 12 nets behind sg13g2_buf_1 buffers whose nets it could not time,
and the branch of the core reset to the TDM transmit FIFO lost 1.5 ns once routed (trial t17e, which also
traces run 16's miss to two such buffers). The BIST compare at ``u_slot_up`` (-0.196 ns before the ECO) and
column 0's accumulator (-0.596 ns) show that the repairs before the ECO need each corner's capacitance too
(trial t17g).

Worst path a mode, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - check, corner
     - slack (ns)
     - path
   * - ``func``
     - setup, slow
     - -1.507
     - ``u_core_reset_sync_rst/stage2`` to ``u_tdm_tx_fifo/u_fifo/storage[15][29]``
   * - ``func``
     - hold, fast
     - -0.000235
     - ``u_line_port/up_data_in[1]`` to ``u_slot_up/u_macro`` ``A_DIN[1]``
   * - ``shift``
     - setup, slow
     - +1.120
     - ``rst_n`` to ``u_tdm/period_ending[0]`` (recovery)
   * - ``shift``
     - hold, fast
     - -0.000235
     - as in ``func``
   * - ``bist``
     - setup, slow
     - -1.507
     - as in ``func``
   * - ``bist``
     - hold, fast
     - -0.000235
     - as in ``func``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - run 16
     - run 17
   * - setup, slow corner, func and bist
     - -0.321 ns, 16 endpoints (the ECO read +0.040 ns)
     - -1.507 ns, 471 endpoints (the ECO read -1.507 ns)
   * - hold, fast corner
     - +0.034 ns
     - -0.000235 ns, 1 endpoint
   * - clock pin slew, typical
     - 165 ps on 2 pins
     - 112.9 ps, none over
   * - crossings
     - 17 of 18 (stage1 into ``scan_lockup_3_0``)
     - pass
   * - power at the columns' busy period
     - 93.7 mW (probe)
     - 93.6 mW
   * - static drop VDD / VSS at that power
     - 0.47% / 0.42% (probe)
     - 0.44% / 0.38%
   * - current density at 1.25 times that power
     - 1.045 on 4 VDD followpin segments (probe)
     - 0.955, none over (VSS followpin end at the west ring, (372.8, 1,908.9) um)
   * - Metal1 inside cells' pins (not judged)
     - 1.444 (probe)
     - 1.325
   * - DRC, LVS
     - no marker, pass
     - no marker, pass (26 of 26)
   * - bench, coverage, mutants
     - pass, 98.84% / 98.64%, 26 of 30 and 20 of 20
     - pass, 98.84% / 98.64%, 27 of 30 and 20 of 20
   * - own checks
     - pass
     - pass: scan shift (8 chains, 2,552 cycles), four-state, BIST faults (779 runs), trunks (0 of 564
       short), floorplan (51.3%, 64 pads in order), current density 0.955
   * - standard-cell area
     - 1,175,902 um2
     - 1,174,354 um2

Not checked or still open
-------------------------

- ``u_pad_vss_w0`` has no joint of its own to the VSS ring in this layout (it feeds along the pad ring's
  rail, 7.69 mA at the busy period). The pad joint script completes it since ``befe482``, not yet in a whole
  run.
- The busiest core supply pads carry up to 19.3 mA at 1.25 times the busy period's power, above the 14 mA a
  pad that the specification plans; every joint stays under a quarter of its derated limit.
- The antenna diode and corner capacitance fixes (``ede4ea8``, ``0af20b2``) are trials only.
