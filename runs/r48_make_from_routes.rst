Run 48: release 1.3 by make from run 36's routes
================================================

Run 47, release 1.3's layout until this run, was built stage by stage on copies of earlier builds, with code
older than main's (``r38_eco_and_mend.rst``). Run 48 is ``make signoff`` at main in one build: a copy of run 36's
build, whose stages up to the routes hash the same at main (``make`` read them as done), so make ran the ECO
stage, the mend's three rounds, the final report, the GDS, the seal ring and fill, the sign-off command, the
hand-off views and the own checks.

What changed since run 47's code
--------------------------------

- ``dbe3bb6``: one search for the larger sizes of a cell's family (``eco_larger_sizes`` and ``eco_upsize`` in
  ``flow/eco_procs.tcl``) serves the ECO's antenna resize and the mend's slew and capacitance resize, which are now
  one procedure (``mend_limit_resize``); ``eco_legalize`` never frees a tie or dont_touch cell (``eco_held``), in
  place of the mend's KEEP_TIES flag and of the second round's step that put moved dont_touch cells back; run 37's
  route session, which no stage ran, left the tree.
- ``dc57a3f``: the held-wire router (``flow/eco_route.py``) releases the held nets within 2 um of a marker that
  has no held net, where it ran its last round at once before; every mend round may release in ten rounds.

Run 48a: ``make signoff`` at ``632bbfc`` (stopped in the mend)
--------------------------------------------------------------

- ECO stage: 1,025 hold buffers and 2 delay cells at outputs (``b_tx`` and ``b_tx_en``), 1,036 cells added and
  352 resized or moved, 2,834 nets edited; 33 cells carried over 20 um put back, 1,684 locked cells around them
  freed (run 38: 1,812, with tie and dont_touch cells among them); every signal wire routed again, 0 markers,
  three diode rounds (84, 10 and 10 diodes; run 38: five), 0 antenna nets. Its own view after: setup +0.171 ns
  with both corners loaded, hold -0.014 ns at the fast corner alone (run 38: -0.004 ns).
- Mend round 1: 61 nets edited by the design session, 269 by the hold session (47 endpoints under 0.05 ns). The
  router released 58, 19, 12, 9 and 9 held nets in rounds 0 to 4. Round 5 kept 1 marker, between the released
  tie net ``net3290`` and ``u_slot_dn``'s macro at its ``A_BIST_BM[26]`` pin (Metal2 spacing at (1527.6, 2021.0)
  um), with no held net in it, so the last round ran at once; with the neighbouring tie nets held it moved the
  marker onto ``net3388`` (``B_BM[27]``) and stopped with it, and make stopped.

Run 48: ``make signoff`` at ``dc57a3f``
---------------------------------------

Make reran the mend from its first round, on run 48a's ECO result (the ECO stage's inputs had not changed).

- Mend round 1: the same edits and releases as run 48a up to round 5; there the router released the 5 held
  nets within 2 um of the marker (``net3322``, ``net3388`` and three more), and round 6 ended with 0 markers;
  two diode rounds (27 diodes); 323 edited and 112 released nets routed, 52,645 held. Its view after: hold
  -0.100 ns at the fast corner alone, 18 endpoints under 0.05 ns.
- Mend round 2: ``u_slot_up/wire17048`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` for slew at ``A_REN``; hold
  repair at the 18 endpoints (11 cells, 93 nets edited). The router released 12, 3, 6, 11, 8 and 2 held nets
  in rounds 0 to 5 and ended round 6 with 0 markers; one diode round's marker released
  ``u_core/u_framer_a/lock_now`` for round 7, which ended clean (9 diodes). Its view after: hold +0.053 ns.
- Mend round 3: ``wire17048`` to ``sg13g2_buf_4`` for slew at ``A_REN``; no hold endpoint under 0.05 ns; 5 nets
  edited, 2 held nets released, 0 markers at round 2. Its view after: hold +0.053 ns at the fast corner alone;
  no pin over a slew or capacitance limit but the board-facing pads.
- No tie or dont_touch cell moved between the routed database and the final one (5,665 tie and 90 dont_touch
  cells; in run 47, 43 tie and 8 dont_touch cells had moved), read by an odb probe beside the build.

Sign-off (``signoff run signoff/kenora.toml --record``, inside ``make signoff``)::

  PASS  lock 3 of 3, design 14 of 14, antenna 1 of 1, electrical 28 of 28, slack 63 of 63, clocks 27 of 27,
        drc 3 of 3, lvs 26 of 26, ir 2 of 2, power 4 of 4, gatesim 24 of 24, mutants 2 of 2, coverage 5 of 5, ...
  OPEN  routing      5 of 6 items passed   (top_layer: the 34 signal ports on TopMetal2, the tool row)
  SIGNOFF OPEN kenora (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` ended with status 0: the hand-off views (abstract, netlists, timing models and parasitics at each
corner, each mode's constraints) and every own check passed: scan shift (8 chains, 2,568 shift cycles), four-state
simulation, BIST faults (918 runs), gate activity (176 gates), clock trunks (0 of 1,321 doubled), floorplan (53.2%
of the free area), current density 0.810 of the derated limit (``tests/check_em.py``).

Figures of run 48: setup +0.248 ns (``func`` and ``bist``, ``u_hist1`` read into ``u_bist/group_mismatch[10]``;
``shift`` +2.071 ns), hold +0.0527 ns (fast corner, ``u_slot_dn`` ``B_BIST_ADDR[4]``), output hold +0.292 ns
(``b_tx``), clock pin slew 94.40 ps, 57.73 mW, IR 0.279% VDD and 0.268% VSS, 0 of 53,125 signal nets open, DRC
clean, LVS 26 of 26, coverage 99.06% and 98.91%, mutants 27 of 30 and 19 of 20, gate-level runs 24 of 24, cell
area 1,217,395 um2, wire length 3,361,427 um. The IR and current density record is ``r48_ir_em.rst``; the layout
picture is ``r48_routed.png``.
