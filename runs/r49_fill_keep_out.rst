Run 49: the fill's keep-out at macro and pad outlines
=====================================================

The filled GDS of release 1.3 (run 48) broke two of the kit's main fill rules next to the SRAMs: AFil.d (Activ
filler at least 1.0 um from NWell) and GFil.e (GatPoly filler at least 1.1 um from NWell), with the sign-off
command's DRC passing it. Run 49 rebuilds the chip on a new machine and mends the fill.

Cause
-----

The seal ring and fill step (``flow/seal_fill.py``) keeps fill off every pad, bond pad and macro, and does not
read their insides. Metal fill kept 0.42 um (TopMetal 3.0 um) from their outlines; Activ and GatPoly fill kept
off the outlines alone. The kit's SRAMs draw NWell over their whole outline (every one of the chip's three
macro types, read from the kit's GDS), and the input pad cell's NWell reaches its side edges, so fill tiles
placed against a macro's outline put their Activ block 0.4 um and their GatPoly block 0.4 um from that NWell.
Since ``43fa127`` Activ and GatPoly fill keep 1.1 um from pad and macro outlines, the widest of their spacings to
a device layer (GFil.d, GFil.e), so that no shape inside such a cell can be nearer than the rules allow.

Checks
------

- ``tests/kit_drc.sh`` runs the kit's ``run_drc.py`` (main rules, no extra rules or density) on a GDS and fails
  on any marker, a missing or unreadable report, a table that no log shows run, or a failed run without a marker;
  ``make kit-drc`` runs its fill tables (activfiller, gatpolyfiller, metalnfiller, topmetal1filler,
  topmetal2filler) on the filled GDS, and ``make signoff`` runs it among the own checks.
- ``make kit-drc-case`` (in ``make ci``) shows it failing on a layout with an Activ filler block 0.5 um and a
  GatPoly filler block 0.6 um from an NWell box: 2 markers of 2 rules (AFil.d, GFil.e).
- ``make fill-case`` (in ``make ci``) runs the fill step on a 670 um die holding one of the chip's SRAMs and an
  input pad cell, with the macro 7.2 um below the fill's interior edge so that one row of tiles lies against its
  outline, and holds the result to the fill tables. With the fill step before ``43fa127`` it has 2,635 markers
  (AFil.c, AFil.d, GFil.d, GFil.e); with the mend, none.
- ``make kit-drc-windows`` (``tests/cut_gds.py``, ``tests/kit_drc_windows.sh``) runs the main and the extra rules
  (``sg13g2_maximal.drc``) on 36 strips cut out of the filled GDS, 10 um to each side of the four edges of every
  SRAM and of the core-facing edge of the pad cell nearest the centre of each side, each cut 20 um wider than it
  is judged. A marker on a strip's cut edge, or wholly within the kit cell's outline (between the kit's own
  shapes, such as ``metal1_pin_Offgrid`` inside the SRAMs), is listed and not judged.

Probe on a placed layout (not a candidate)
------------------------------------------

Run 49's placed database (``3_place.odb``) streamed with the flow's GDS step in a folder beside the build, then
filled by the step before and after the mend, single-threaded (208 and 215 s):

- Before the mend, the activfiller and gatpolyfiller tables: 436 AFil.d and 621 GFil.e markers, along the
  SRAMs' edges (y 1,717.30, 1,189.36 and 2,158.01 um among them).
- After the mend, every table of the main rules (19 minutes on three parts): no fill rule marker; 3,584 NW.b
  (the placed rows have no fill cells yet), 3,584 ``metal1_pin_Offgrid`` inside the SRAMs, and 935 Pad.fR
  markers of the kit's bond pad against its pad cell, which the sign-off command notes and does not count.

Run 49
------

``make gds`` from an empty build folder at ``9d221de`` (release 1.3's code, run 48's commit), in a clone on a new
machine with ``NUM_CORES=10``, from 14:25 to 18:25: synthesis, placement and trees in 10 minutes, global route
by 14:57, detailed route 0 markers by 15:37, the ECO stage to 16:39 (1,025 hold buffers and 2 delay cells, as in
run 48a; 84, 10 and 10 diodes), the mend's three rounds to 18:05, the final report, the GDS and the seal ring
and fill of the step before the mend. Then ``make signoff`` at ``ef59dd0`` in the same build, whose stages up to
the final report hash the same; only the GDS stage (seal ring and fill) ran again, then the sign-off command,
the hand-off views and the own checks.

- Fill before the mend, on run 49's final GDS, activfiller and gatpolyfiller tables of the kit's main rules
  (345 s on two parts): 353 AFil.d and 539 GFil.e markers.
- The sign-off command (``signoff run signoff/kenora.toml --record``, inside ``make signoff``) on the mended fill::

    PASS  lock 3 of 3, design 14 of 14, antenna 1 of 1, electrical 28 of 28, slack 63 of 63, clocks 27 of 27,
          drc 3 of 3, lvs 26 of 26, ir 2 of 2, power 4 of 4, gatesim 24 of 24, mutants 2 of 2, coverage 5 of 5, ...
    OPEN  routing      5 of 6 items passed   (top_layer: the 34 signal ports on TopMetal2, the tool row)
    SIGNOFF OPEN kenora (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

  Its DRC notes that the kit's extra rules were not run (decks.extra_rules is false in a design of over 10,000
  cells) and that 935 Pad.fR markers inside black boxes, where a bond pad meets its pad cell, are not counted.
  Every recorded figure is run 48's (``runs/signoff.csv`` is unchanged): setup +0.248 ns (``func`` and ``bist``),
  hold +0.0527 ns (fast corner), clock pin slew 94.40 ps, 57.73 mW, IR 0.279%, cell area 1,217,395 um2, wire
  length 3,361,427 um, 0 router markers, DRC clean, LVS 26 of 26. ``shift`` setup reads +1.595 ns, where run 48's
  record gives +2.071 ns; the two were not compared further. Mutants: 26 of 30 with the extra bench (run 48: 27),
  24 of 30 with the locked bench alone; mutant 9 (``u_framer_b.originate1`` never reset) survived, which run 48
  caught.
- ``make signoff`` ended with status 0: the hand-off views and every own check passed: scan shift (8 chains,
  2,568 shift cycles), four-state simulation, BIST faults (918 runs), gate activity (176 gates), clock trunks (0 of
  1,321 doubled), floorplan, the kit's fill rules on the filled GDS (``make kit-drc``: 0 markers, 313 s on four
  parts), current density 0.810 of the derated limit.
- ``make kit-drc-windows`` on the filled GDS, first at ``ef59dd0`` three strips at a time beside the sign-off
  command: stopped after 13 of its 36 strips had passed, since it would have taken about an hour; its boxes left
  out inside each kit cell were rounded to whole um (the only markers they left out were ``metal1_pin_Offgrid``
  inside the SRAMs, 12 in each strip that held them), which ``95a27e2`` mends. Then at ``95a27e2`` with twelve
  strips at a time, one thread each, 24 minutes: PASS, 36 of 36 strips without a marker of the main or extra
  rules; the only markers left out as the kit cell's own were ``metal1_pin_Offgrid`` inside the SRAMs, 12 in each
  of 12 strips.

Not run: the kit's extra rules on the whole chip, and the kit's main rules other than the fill tables on run 49's
whole filled GDS outside the sign-off command (they ran on the placed probe above, and on the strips).
