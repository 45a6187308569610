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
- We plan for 14 mA a core supply pad at 1.25 times peak power. The busiest pads carry more than that at the
  busy period (see the run record), although every joint stays under a quarter of its derated limit.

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
  and chain 0 starts with 16 falling-edge flops. The stitching step writes the exact order to
  ``scan_chains.txt`` beside the placed database, and the scan shift simulation flushes every chain on the
  final netlist.
- Test mode is left through a reset.
- Memory BIST: hold ``bist_en`` high through and after reset, with both clocks running. ``bist_done`` rises
  about 71.6 us after reset (2,569 cycles of each clock, the core side first). ``bist_fail`` high then means
  that a read of some macro port differed. Lower ``bist_en`` to return to functional operation; the
  coefficients are reloaded then. A second BIST run needs a reset.
- Every slot must stay at pass while ``bist_en`` is high, since the line side's slot buffer port is not held
  off during BIST.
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

VIEWS

What was not checked
--------------------

NOTCHECKED
