Trial on run 14's placement: hold repaired at the fast corner alone
====================================================================

Run 14's tree stage repaired setup and hold in one session with the slow and fast corners loaded. There a
divided clock gets the slow corner's latency up to its divider at the fast corner too, so hold on
``tdm_bclk`` reads about 2.5 ns shorter than at the fast corner alone. The repair found 10,756 hold misses
and stalled on ``u_tdm/period_ending[5]``::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 419 hold buffers.
   Took 167 seconds: repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose

Read with the fast corner alone, its database still missed hold on ``a_rx`` (-0.98 ns in ``func``), on
``period_ending`` (-0.68 ns) and on 49 endpoints in ``shift`` (-1.25 ns). Global routing then repaired hold
for 1,823 s with both corners loaded, nearly all of it on ``period_ending[5]``, and added 276 hold buffers.

The tree hook now repairs slew and setup only. Hold follows in a session with the fast corner alone
(``flow/repair_hold.tcl``), and setup is checked and repaired in a session with the slow corner alone
(``flow/repair_setup.tcl``), with buffer removal off so that it cannot take out hold buffers that it does
not see. The trial reran the tree stage with these steps on a copy of run 14's placement. Figures are from
one session a corner on the mode's constraints with placement wire estimates. Hold buffers are the stage's
own (cells named ``hold*`` less the 285 of placement).

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold buffers
     - their area (um2)
     - hold WNS fast, func / shift / bist (ns)
     - setup WNS / TNS slow, func (ns)
     - setup WNS / TNS slow, shift (ns)
     - scan_en depth
     - run time
   * - run 14
     - 524 (419 in its log)
     - 8,557
     - -0.984 / -1.254 / -
     - -0.082 / -0.122
     - -0.193 / -1.000
     - 17
     - 4 min 27 s
   * - trial
     - 442
     - 7,218
     - +0.049 / +0.049 / +0.049
     - -0.077 / -0.117
     - +3.461 / 0
     - 15
     - 6 min 31 s (3:30, 1:54, 1:07)

Hold at the slow corner is met too (+0.113 ns in every mode). The two setup misses in ``func`` are the ones
that the tree stage's own setup repair leaves (``u_mbist_core/group_mismatch[3]``), as in run 14. The stage
takes two minutes longer because each session loads the database again.

Global routing was not run on the trial. With both corners loaded, as global routing loads them, the
trial's tree database still reads -2.22 ns of hold on ``period_ending`` and on removal at the ``tdm_bclk``
reset registers, so the global-route repair (``SKIP_INCREMENTAL_REPAIR = 0``) would chase the same misses
again. A fresh session with the fast corner alone estimates parasitics from run 14's global routes without
error, so the same split can serve that stage.
