Runs 10 and 11: an ECO on the routed database
===============================================

Run 09's remaining misses after routing are small repairs: one hold endpoint at -0.013 ns, 52 slew and 30
capacitance pins, shift recovery at -0.53 ns on the reset pad's path, and setup misses in column 0's multiplier
and the core engine besides the BIST compare. They call for an ECO on the routed database: extract it, repair on
the extracted parasitics, legalize only what changed, and route only the edited nets again. ``flow/eco.tcl``
(with ``flow/eco_extract.tcl`` and the flow target ``kenora-eco`` of ``flow/eco.mk``) is that stage. It is not
part of ``make signoff`` yet, for the reasons below; ``make signoff`` still builds run 09.

Both runs start from run 08's routed database, which is byte for byte run 09's (``r09_clean_checkout.rst``):
its ``5_route.odb`` and ``5_route.sdc`` copied to ``6_1_fill.odb`` and ``6_1_fill.sdc``, then the flow targets
``kenora-eco``, ``do-6_final.sdc do-6_report``, ``do-gds`` and ``kenora-seal-fill``.

The edits
---------

On the extracted database (the kit's one-corner extraction rules, read at both corners) the ECO sees setup at
-0.868 ns (TNS -5.40 ns) and hold at -0.005 ns, 0.2 to 0.4 ns more optimistic for setup than sign-off's
slow-corner parasitics, so setup is repaired with a margin of 0.4 ns. The same edits came out in every trial::

  repair_design:        [INFO RSZ-0038] Inserted 16 buffers in 30 nets.   (10 slew, 14 capacitance, 6 fanout)
  repair_timing -setup: [INFO RSZ-0051] Resized 83 instances: 83 up     [WARNING RSZ-0062] Unable to repair all
  repair_timing -hold:  [INFO RSZ-0032] Inserted 10 hold buffers.
  eco: 26 cells added, 80 resized or moved, 0 removed; 278 nets edited

Cells that the edits left as they were are locked for legalization (largest move of the others 75.4 um).

First trials: the router cannot take the wires back
---------------------------------------------------

With the extraction in the same session and only the 278 edited nets' wires removed, the detailed router stopped
a fifth of the way into its first pass on nets that the ECO had not touched::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2040.96, 2220.54) end=(2041.44, 2221.145), layer Metal3 on net bist_fail_core

Taking out, as well, the wires of every net that carries a wire extension (2,227 nets in run 08's database;
1,868 nets lost their wires in all) let it pass, but its first pass then counted
380,019 markers (shorts, spacing and minimum area on Metal2), where a route from the guides counts 15,742. The
trial was stopped.

Run 10: every wire routed again
-------------------------------

Run 10 (commit ``e5543ac``, six threads) took out every signal wire and routed the whole chip again along the
kept guides: 15,263 markers in the first pass, none after the seventh, then three antenna rounds (9, 3, 1 and 1
nets). The stage took 89 minutes. Sign-off (``signoff run`` with every group, and the own checks)::

  SIGNOFF FAIL kenora (not signed off): 24 passed; failed: routing, antenna, drc, slack;
    open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure, sign-off on the extracted layout
     - run 09
     - run 10
   * - setup WNS, slow corner, func
     - -1.085 ns, 38 endpoints, TNS -14.27 ns
     - -1.013 ns, 7 endpoints, TNS -3.16 ns, all of them the BIST compare into ``group_mismatch``
   * - hold WNS, every mode, fast corner
     - -0.013 ns
     - +0.038 ns
   * - recovery, shift, slow corner
     - -0.53 ns
     - met (worst shift setup or recovery slack +0.30 ns)
   * - slew and capacitance, slow corner, func
     - 52 and 30 pins
     - 53 pins (worst 3.2 ns against 2.5 ns, in column 0's multiplier) and 22 pins
   * - clock pin slew, typical corner
     - 166 ps on 1 pin
     - 185 ps on 4 pins
   * - antenna
     - 0
     - 1 net (ratio 210 against 200 on Metal2, the input of a buffer in column 0's multiplier)
   * - router's checker on the final database
     - 0
     - 9,590 (9,588 minimum area on Metal2 to Metal4, 2 spacing)
   * - DRC (main rules and density), LVS
     - pass, pass
     - 1 marker (M2.b at 417.73, 1109.03 um, the same spacing as the router's), pass
   * - power, static drop, current density
     - 62.9 mW, 0.37%, 0.774
     - 62.9 mW, 0.37%, 0.774
   * - cell area, wire length
     - 1,145,171 um2, 3.07 m
     - 1,145,861 um2, 3.07 m

Timing came out as the ECO meant: hold and recovery met, and the multiplier and core engine paths closed. The
9,588 minimum-area markers come from the stage itself: it wrote the database after its closing extraction, and
extraction rewrites every routed wire in memory. Read before and after ``extract_parasitics`` on run 08's routed
database, the wires held 91,411 rectangle (patch) entries before and none after, and far fewer path entries
(839,977 and 52,704). The DRC deck on the GDS found no minimum-area marker, so the shapes survive in another
form (an inference, not traced shape by shape), but the router's reader does not take them back. The DRT-1010
of the first trials, whose session had extracted before routing, most likely has the same cause: run 11, with
no extraction in the routing session, did not meet it.

Run 11: extraction in sessions of its own
-----------------------------------------

Commit ``18e0139`` moves extraction into sessions of its own before and after the ECO, which writes no
database after it, and takes out only the edited nets' wires again. Run 11 ran it on eight threads. The
router passed its first fifth without DRT-1010 and converged, more slowly than a route from the guides:

.. list-table::
   :header-rows: 1

   * - markers after pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - run 11, ECO keeping the unedited wires
     - 8,767
     - 7,772
     - 7,760
     - 193
     - 2
     - 0
   * - run 10, every wire routed again
     - 15,263
     - 2,906
     - 2,147
     - 63
     - 1
     - 1 (0 after pass 6)

The antenna check then found 13 nets, against 9 in run 10.

One antenna round cleared them. Sign-off ran on run 11's database with every group but coverage, mutants, bench,
DRC and LVS (``signoff run --only``; the own checks were not run)::

  FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 344 of 52730 loaded nets have no or partial parasitics (unrouted or open?):
             a_clk_core, core_clk_core, tdm_bclk_core, u_core/mic_clk_divided, u_core/tdm_bclk_divided and 339 more
  FAIL  slack        60 of 64 items passed
        fail setup/func/slow_1p08V_125C: -0.96551 ns; 8 of 20646 endpoints miss, by 3.14 ns in all
        fail recovery/shift/slow_1p08V_125C: -0.81973 ns, rst_n to u_core/u_tdm/period_ending[0]; 11 of 6334 endpoints miss
  OPEN  electrical   16 of 28 items passed (61 slew pins, 23 capacitance pins at the slow corner)
  PASS  antenna, structure, crossings, equiv, grid, placement, size, corners

Sign-off's routing check, which finished later in the same run, confirms the opens::

  FAIL  routing      3 of 12 items passed
        fail opens: 344 of 52764 signal nets open: u_core/u_divider/_001_ (u_core/u_framer_a/scrambler[6]$_DFF_PN1_/SCD
             on Metal1 at 1129.800 1434.000 um does not reach u_core/u_divider/_214_/A), clknet_leaf_145_tdm_bclk_core_regs, ...
        fail rules/Min_Area/Metal2: 153 (clock trunk nets), rules/Metal_Spacing/Metal2: 8, Metal3: 4

Hold is met in every mode and the clock pin slew is 170 ps on 3 pins; power and IR pass. The 344 open nets
include the clock roots, so run 11's setup and recovery figures are not to be trusted. The kept wires and the
router's new ones do not join on those nets. Run 11 is not a candidate for the flow.

Open
----

- Neither trial is in ``make signoff``. Run 10's whole new route ended with no marker in the router itself and
  meets hold and recovery,
  but its written database needs the closing extraction kept out of it (done in ``18e0139``) and a fresh
  trial; run 11's partial route leaves 344 nets open.
- The next trials: run 10's whole new route with extraction in sessions of its own, and an ECO on the database
  as the router wrote it (``5_2_route.odb``, before the fill cells and the hook that writes the database
  again).
- Run 10's antenna rounds left one net at a ratio of 210, and its new route raised the clock pin slew at the
  typical corner to 185 ps on 4 pins.
- No layout picture of runs 10 and 11 is committed; the README's picture is run 08's, which run 09 repeats.
