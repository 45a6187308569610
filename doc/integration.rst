Integration notes
=================

Kenora-ABN is delivered as one flat chip, ``kenora_chip``, with its own pad ring of 64 pads on a
2,541 x 2,541 um die. These notes are for the board and system teams and for whoever takes the design through
the rest of tape-out. The behaviour at the pins is in the interface description, and the design itself in the
specification.

Supplies
--------

- Core supply VDD and VSS (1.2 V) enter only at the six VDD and six VSS pads, three of each on the west and
  east sides. The east pads face the MAC columns, which draw most of the core current.
- The I/O supplies (IOVDD, IOVSS, 3.3 V) have pads on every side: three of each on the west and east, one of
  each on the north and two of each on the south.
- The core rings are on TopMetal1 and TopMetal2, and each core supply pad joins its ring by a TopMetal2
  joint with a TopVia2 array. TopMetal1 and TopMetal2 straps cross the core everywhere but the keep-out,
  TopMetal1 at 50.4 um over the logic. Metal5 straps cross the macros, and Metal1 followpins run in every
  row.
- Static drop and current density are judged with the supply fed only at the twelve core supply pads, at
  1.25 times the power of the columns' busy period. The figures of the closing run, each pad's current among
  them, are in its IR and current density record in ``runs/``.
- The specification budgets each pad connection for the busiest pad in the peak window of run 21, the closing
  run, which is ``u_pad_vss_e0`` at 17.9 mA at 1.25 times. Every joint stays under a quarter of its derated
  limit (TopMetal2 at 0.220 of it, at ``u_pad_vdd_w1``).
- Every core supply pad has a joint of its own to its ring. The grid generator stops both joints at
  ``u_pad_vss_w0`` 2 um short of their rings (run 17), and the pad joint script carries each over its ring.
  The supply check fails on any core supply pad without a joint of its own, and runs 18, 20 and 21 passed it.
  In run 21's IR analysis the VSS joint there carries 6.04 mA and the VDD joint 4.26 mA into the ring, and
  each rail's joints together carry its whole current.

Clocks and resets
-----------------

- ``core_clk`` is a 133 MHz board oscillator; in test mode the same pad carries the 20 MHz scan clock.
- ``a_clk`` is the 49.152 MHz line clock from the A transceiver. ``b_clk`` forwards it to the B transceiver,
  which must send ``b_rx`` on it.
- ``tdm_bclk`` (12.288 MHz) and ``pdm_clk[3:0]`` (3.072 MHz) are driven by the chip. Their phase follows the
  A superframe after lock and may stretch by a line period while the divider is steered (up to five frames
  after a new lock). A TDM peer or microphone must tolerate one long low phase.
- ``rst_n`` is asynchronous. It resets both domains and the in-band configuration, and is released on the
  second edge of each domain's clock. A loss of ``a_clk`` resets the line domain alone and keeps the
  configuration.
- Every output pad is timed against a 5 pF board load.

Test and BIST
-------------

- Scan: hold ``test_mode`` high, shift with ``scan_en`` high at up to 20 MHz on ``core_clk``. Chain ``i``
  enters on ``pdm_data[i]`` and leaves on ``a_tx``, ``a_tx_en``, ``b_tx``, ``b_tx_en``, ``tdm_dout[0]``,
  ``tdm_dout[1]``, ``tdm_fsync`` and ``line_lock`` for chains 0 to 7. Each chain holds 1,243 or 1,244 flops,
  and chain 0 starts with 16 falling-edge flops. In release 1.1 the ECO's three new registers are stitched in:
  ``port_a_idle`` into chain 2 and both stages of ``u_bist_hold_sync`` into chain 6, which then hold 1,244 and
  1,245 flops; the ECO writes its chain list beside its patched database. The stitching step writes the exact order to
  ``scan_chains.txt`` beside the placed database, and the scan shift simulation flushes every chain on the
  final netlist.
- Test mode is left through a reset.
- Memory BIST: hold ``bist_en`` high through and after reset, with both clocks running. ``bist_done`` rises
  about 71.7 us after reset in release 1.1 (on the 3,523rd ``a_clk`` edge) and about 71.6 us in release 1.0
  (2,569 cycles of each clock, the core side first). In release 1.1 the core side starts only once ``a_clk``
  runs. ``bist_fail`` high then means that a read of some macro port differed. Lower ``bist_en`` to return to
  functional operation; the coefficients are reloaded then. A second BIST run needs a reset.
- In release 1.1 slots may be assigned during BIST. Inserted slots carry zero and extracted words are dropped
  while the line side holds its slot buffer port, and the TDM channels fed from rows extracted during BIST must
  not be checked (interface, Memory BIST). In release 1.0 every slot must stay at pass while ``bist_en`` is
  high, since the line side's slot buffer port is not held off during BIST.
- A core reset command after BIST clears the core side's fail flag, and a line reset clears ``bist_done``. Read
  the BIST pins before either.

Keep-out for the next revision
------------------------------

The 300 x 300 um square at the core's southeast corner is reserved for the next revision's fuse bank and
process monitor. It holds no cells, no signal wires and no supply straps, and no pad wire crosses it: the east
and south pads in front of it are I/O supply pads. The floorplan check fails on any cell, wire or strap inside
it.

Pad list
--------

- ``doc/pad_list.csv`` lists all 64 pads by side and order. Each row gives the chip port or supply net on the
  pad, its direction, whether it is a signal, core supply or I/O supply pad, the pad cell and instance, and
  the centres of the pad cell and of its bond pad in um from the die's lower-left corner. Its first line
  names the database and commit it was written from.
- Order runs from the west end of the north and south sides and from the south end of the east and west
  sides. Corner cells and I/O fillers are not pads and are not listed.
- ``make pad-list`` writes the list from the final database to ``build/kenora/pad_list.csv``
  (``flow/pad_list.py``, run under OpenROAD). Once it is copied to ``doc/``,
  ``python3 flow/pad_list.py --table doc/pad_list.csv doc/specification.rst`` writes the specification's pad
  table (Pad ring) from it.
- The pads are placed from the side lists in the ring script (``flow/pad_ring.tcl``), the one place where the
  order is kept. The floorplan check reads those lists and fails on any pad that is not on its side at its
  place, in CI on the clock tree database and in ``make signoff`` on the final one. A copy of the database
  with ``a_clk`` and ``a_rx`` swapped (``tests/cases/pad_swap.py``) fails it on both pads.

Hand-off views
--------------

``make handoff`` writes the hand-off views of the final database into ``build/kenora/handoff`` once the filled
GDS exists, and ``make signoff`` runs it beside the sign-off command. None of them is kept in the repository.
Each view is read back by a check of its own (``tests/check_handoff_*.tcl``), the verdicts are collected in
``checks.txt`` beside the views, and ``make handoff`` fails if any check fails or cannot run.
``make check-handoff-cases`` shows every check failing on a bad input from ``tests/cases``.

The results are from run 21's final database (``make signoff`` from an empty build folder at commit
``67a2270``), with the views written and checked by ``make handoff`` inside that ``make signoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - checked with
     - result on run 21
   * - layout with seal ring and fill
     - ``kenora_chip.gds``
     - no hand-off check; it is a copy of the GDS that sign-off's DRC and LVS read
     - unchecked here (sign-off: DRC without marker, LVS pass)
   * - abstract
     - ``kenora_chip.lef``
     - read into a fresh database after the technology LEF; one macro of the die's size, every block terminal a
       pin of the same direction with all of its shapes, every bond pad a pin shape
     - 2,541 x 2,541 um, 38 of 38 terminals, 64 of 64 bond pads
   * - timing models
     - ``kenora_chip_slow.lib``, ``kenora_chip_typ.lib``, ``kenora_chip_fast.lib``
     - a pin for every port; one instance of the model and the flat database timed under the same port
       constraints at the same corner, 10 ps tolerance
     - 48 arcs a corner, worst difference under 0.1 ps (printed as 0.0000 ns); 16 ports without arc, unchecked
   * - netlists
     - ``kenora_chip.v``, ``kenora_chip_pwr.v`` (supply pins)
     - linked by Yosys against the Liberty views, the supply netlist against the cells' LEF pins; instances
       counted cell by cell and supply pins net by net against the database
     - 54,534 instances of 65 cells; 109,204 supply pins on their nets
   * - parasitics
     - ``kenora_chip_slow.spef``, ``kenora_chip_typ.spef``, ``kenora_chip_fast.spef``
     - read by OpenSTA on the netlist without a warning; the corner's capacitance unit; only nets without wire
       left unannotated
     - 1.12, 1.0 and 0.88 pF; 53,658 nets; unannotated 34 port nets and 1,008 unconnected outputs
   * - constraints
     - ``kenora_chip_func.sdc``, ``kenora_chip_shift.sdc``, ``kenora_chip_bist.sdc``
     - read by OpenSTA on the netlist without a warning; ``check_setup`` clean but for the items confirmed below
     - no unmatched name in any mode

Release 1.1 views: ``make eco`` at its release commit writes the same views of the ECO's final database into ``build/eco/handoff``
with the same make targets, each read back by the same check. They are release 1.1's views from run 28 (run
record of release 1.1, Run 28), and their checks passed inside its ``make signoff-eco``: the abstract has 38 of 38
terminals and 64 of 64 bond pads; the three timing models (``kenora_chip_slow.lib``, ``kenora_chip_typ.lib``,
``kenora_chip_fast.lib``, each written in a session of its own corner) compare 48 arcs each, worst difference
under 0.1 ps, 16 ports without arc; the netlists (``kenora_chip.v``, ``kenora_chip_pwr.v``) hold 54,593
instances of 65 cells, with 109,322 supply pins on their nets; the parasitics (``kenora_chip_slow.spef``,
``kenora_chip_typ.spef``, ``kenora_chip_fast.spef``) annotate 53,695 nets at 1.12, 1.0 and 0.88 pF, unannotated
only the 34 port nets and 1,008 unconnected outputs; the constraints of each mode (``kenora_chip_func.sdc``,
``kenora_chip_shift.sdc``, ``kenora_chip_bist.sdc``) have no unmatched name, and ``check_setup`` gives the same
three kinds of item, with 6,192 register pins that one clock times (run 21: 6,191). The ports, pins and pin
order of release 1.1 are release 1.0's (frozen check), so its abstract and pad list are the same. The scan
chain list of release 1.1 is ``scan_chains.txt`` beside the ECO's databases.

How the views are made:

- The netlists leave out fill, I/O filler, corner and bond pad cells, as the flow's own final netlist does. The
  antenna diodes stay (198 in run 21), because the parasitics name their pins.
- The parasitics are extracted by OpenRCX with the kit's rules, which have one nominal corner. Each corner's copy
  scales the capacitance unit as sign-off's parasitics do and keeps resistance nominal.
- The constraints are each mode's SDC as read on the final database and written out whole by OpenSTA, so they
  source no other file. Clocks are propagated.
- Each timing model is written in an OpenROAD session with only its corner loaded, from that corner's
  parasitics and the ``func`` constraints. With several corners loaded, the fast model would take the slow
  corner's clock-to-output delays. The driving cells are left out, since the model would count them into every
  arc, and the forwarded clocks are deleted, since a clock generated on an output gives an arc from that output
  to itself. ``b_clk`` then takes its arcs from ``a_clk``.

Using the timing models:

- The models carry no derating and no clock uncertainty. The top applies its own.
- A port has arcs only where it is timed against ``core_clk`` or ``line_clk`` at its own pad. The TDM ports
  (``tdm_din``, ``tdm_dout``, ``tdm_fsync``, ``tdm_bclk``) and the microphone ports (``pdm_data``,
  ``pdm_clk``) are timed against ``tdm_bclk`` and ``mic_clk``, which are divided inside the chip, and a Liberty
  cell cannot describe a divider. These ports must be timed flat, from the netlist, parasitics and constraints.
  The arcs of ``pdm_data[1]`` to ``pdm_data[6]`` are those of the scan chain heads. ``test_mode``,
  ``scan_en`` and ``bist_en`` are held by case analysis and have no arc.
- ``rst_n`` has recovery arcs to both clocks, but its constraint is a ``set_max_delay`` of one line period,
  which a check arc cannot carry, so these arcs are left unchecked.
- Each clock-to-output arc is taken from the latest path. At a hold check the model's outputs therefore arrive
  later than the chip's earliest paths, by up to 0.29 ns at the slow corner, 0.18 ns at typical and 0.11 ns at
  fast (``bist_fail`` in run 17). Hold at a receiver of these outputs should be taken from flat timing or allow
  that margin.
- The clock tree path arcs of ``a_clk`` and ``core_clk`` are not compared by the check.

The constraints check accepts three kinds of ``check_setup`` item, each confirmed on its own: ``rst_n`` without
input delay, whose every path is bounded by ``set_max_delay`` (``func``, ``bist``); the six forwarded clock
outputs (``b_clk``, ``tdm_bclk``, ``pdm_clk[3:0]``) without output delay; and 6,191 register pins that
``check_setup`` places in the networks of several clocks while exactly one clock times each (``func``,
``bist``). Any other item fails the check.

What was not checked
--------------------

- The kit's extra DRC rules are left out of sign-off, as a release run above 10,000 cells leaves them out. They
  found nothing on run 05's layout (record of run 06).
- The stricter antenna deck, which counts only drivers joined at the antenna's own layer, was not run on the
  chip's GDS. The flow repairs antennas with the kit's rules, and the SRAM abstracts carry no antenna
  values.
- Power integrity is judged statically, with the supply fed at the twelve core supply pads. Dynamic drop, the
  package and the bond wires are not analysed.
- Metal inside cells' pins, followpin rail ends under the cells among them, is left out of the current density
  check. The run record gives its worst figure as a listed weakness.
- The SRAMs have no view at -40 C, so their -55 C view stands in at the fast corner.
- Output pads are held to the range of their delay tables at the 5 pF board load, which lies beyond the pads'
  own capacitance limit.
- The flow's own LVS target does not run as installed. Sign-off's LVS on the filled GDS is the check.
- Sign-off's DRC passed a filled GDS whose Activ and GatPoly fill lay 0.4 um from the SRAMs' NWell, against the
  kit's AFil.d and GFil.e (run 48). The fill now keeps 1.1 um from macro and pad outlines, and ``make kit-drc``
  runs the kit's fill rule tables on the filled GDS among the own checks (run 49: no marker). The kit's extra
  rules ran on strips along the SRAMs' outlines and four pad cells' core-facing edges (``make kit-drc-windows``),
  not on the whole chip.
- Slot traffic during BIST in release 1.1 is checked by ``test=bist`` on RTL and, in sign-off's gate-level
  runs, on the ECO's final netlist (run 28); the BIST fault simulation with slot traffic runs on RTL only, and
  the margins of the port A hold are worked from the register stages, not measured. When ``bist_en`` falls during the line side's run, a few core reads of a slot buffer
  can come before the line side's March ends (interface, Memory BIST), and the macro's behaviour when such a
  read meets a March write of the same word was not checked against its datasheet.
