Trial on run 14's placement: global-route repair split by corner
==================================================================

Run 14's global-route step repaired slew, setup and hold in one session with the slow and fast corners
loaded. There a divided clock gets the slow corner's latency up to its divider at the fast corner too, so hold
on ``tdm_bclk`` reads shorter than at the fast corner alone. Its repair ran for 1,823 s, nearly
all of it on ``u_tdm/period_ending[5]``::

   [INFO RSZ-0046] Found 863 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 276 hold buffers.
   Took 1823 seconds: repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -verbose

Read with the fast corner alone on run 15's routed database, that endpoint then had 2.912 ns of hold slack,
padding that only the mixed view asks for.

In the trial the global-route step only routed (``SKIP_INCREMENTAL_REPAIR = 1``, ``SKIP_ANTENNA_REPAIR = 1``).
Four sessions followed on its routes, with parasitics from the global routes: slew, capacitance and setup with both
corners loaded, hold with the fast corner alone (``flow/repair_hold.tcl``), setup
with the slow corner alone (``flow/repair_setup.tcl``), and the antenna repair that the step used to run,
with its own iteration count. The timing repairs route their own edits again as
they go, and each session routes again the nets of the cells that legalization moves, between
``global_route -start_incremental`` and ``-end_incremental``. The result stood as ``5_1_grt.odb`` for the
detailed router.

The trial ran these steps on a copy of the tree database of trial t14h (run 14's placement with the new tree
stage), on four threads, while run 16 took eight. Run 14's step ran on eight. Figures are from one session a
mode and corner on the mode's constraints with parasitics from the global routes. Hold buffers are cells named
``hold*``; run 14's count is from its log.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - stage time
     - hold buffers added
     - hold WNS fast, func / shift / bist (ns)
     - setup WNS / TNS slow, func and bist (ns)
     - setup WNS slow, shift (ns)
     - hold WNS, both corners loaded (ns)
     - overflow
   * - run 14
     - 3,358 s on 8 threads (routing 383, ``repair_design`` 1,045, setup and hold 1,823)
     - 276
     - +0.030 / +0.030 / +0.030
     - -0.545 / -1.666 (12 endpoints)
     - +0.011
     - +0.030
     - 0
   * - trial
     - 2,686 s on 4 threads (routing 641, slew and setup 1,240 with ``repair_design`` 1,084, hold 626, setup
       61, antennas 118)
     - 215
     - -0.062 / -0.062 / -0.062 (3 endpoints)
     - -0.314 / -1.158 (12 endpoints)
     - +2.205
     - -2.462
     - 0

Run 14's figures are from its own tree database, so the table compares the two tree and global-route stages
together. Hold with the fast corner alone found 2,440 endpoints under the margin on the global routes, the worst on a
scan enable pin (-0.742 ns at ``u_scheduler/up_channel[44]``, TNS -507 ns), and the first four buffers took
the TNS to -24.5 ns. It ended with three scan links in column 0 that it could not mend::

   final |       0 |       0 |            0 |    +0.2% |  -0.073 |  -0.174 | u_core/gen_column[0].u_column/coefficient[13]$_DFF_P_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Each is a register's output straight into the next register's scan input, with the capturing clock 0.28 ns
later. They read -0.062, -0.052 and -0.025 ns at the fast corner in every mode, and the first two also miss at
the slow corner (-0.059 ns). Setup at the slow corner ends on ``u_mbist_core/group_mismatch[9]`` (-0.314 ns), the BIST
compare that the tree stage leaves too. Slew and setup repair with both corners loaded took as long as in
run 14, so the saving is in hold: a session of 626 s against 1,823 s of setup and hold repair. The stock step's antenna repair found 141
violations in run 14. Here it found 135 on the final routes and left none (``ANT-0002 Found 0 net
violations``). Layer adjustments are kept in the database (Metal2 0.65 in each session), neither
incremental route wrote a congestion report, and every signal net of the result has guides in the database
(53,527 nets, the 1,539 nets on hold buffers among them).

Detailed routing, the final stage and sign-off were not run on the trial. The ECO on the routed database
(``flow/eco.tcl``) still repairs hold with both corners loaded. In run 15 that did not chase the mixed view:
the 19 endpoints under the margin, for which it inserted 17 hold buffers, were SRAM data and address pins on ``core_clk`` and ``line_clk``, and run 15's
routed database read with the fast corner alone has the same worst endpoint at the same slack
(``u_slot_up/u_macro/A_DIN[17]``, +0.023 ns). That held only because the global-route step had already padded
the ``tdm_bclk`` paths for the mixed view. With the split, the trial's database reads -2.462 ns of hold with both
corners loaded (removal at the ``tdm_bclk`` reset registers, ``period_ending`` at -2.444 ns; 869 endpoints
under the margin, TNS -899 ns), and the ECO's hold repair would chase them on a database routed from it. The
ECO's hold step belongs in a session with the fast corner alone ahead of its routing session, but the ECO is
unchanged here, since that change could not be tested without a routed run.

The change is not taken into the flow. The ECO's hold repair has to move into a session of its own first, and
the three scan links above still miss hold. Run 16 still repairs on the global routes with both corners
loaded.
