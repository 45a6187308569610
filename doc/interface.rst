Kenora-ABN interface
====================

The chip has 64 pads, 16 a side. Signal pads are of the IHP I/O library, ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut16mA`` for outputs, so every output is always driven. Core supply enters only at the three VDD
and three VSS pads on each of the west and east edges, and the I/O supply has pads on every side. The order of
the pads on each side is in the specification (Pad ring).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - clock
     - function
   * - ``core_clk``
     - in
     - north
     - own
     - core clock, 133 MHz; scan clock (20 MHz) in test mode
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``test_mode``
     - in
     - north
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - north
     - ``core_clk``
     - scan shift enable
   * - ``bist_en``
     - in
     - north
     - static
     - start memory BIST after reset
   * - ``bist_done``, ``bist_fail``
     - out
     - north
     - ``line_clk``
     - BIST finished; a read differed
   * - ``line_lock``
     - out
     - north
     - ``line_clk``
     - A side locked
   * - ``tdm_bclk``
     - out
     - north
     - forwarded
     - TDM bit clock, 12.288 MHz
   * - ``tdm_fsync``
     - out
     - north
     - ``tdm_bclk``
     - TDM frame sync, one bit period at the frame start
   * - ``tdm_din[1:0]``
     - in
     - north
     - ``tdm_bclk``
     - TDM input lanes
   * - ``tdm_dout[1:0]``
     - out
     - north
     - ``tdm_bclk``
     - TDM output lanes
   * - ``a_clk``
     - in
     - west
     - own
     - line clock from the A transceiver, 49.152 MHz
   * - ``a_rx``
     - in
     - west
     - ``line_clk``
     - downstream bits from A
   * - ``a_tx``, ``a_tx_en``
     - out
     - west
     - ``line_clk``
     - upstream bits to A, and their enable
   * - ``b_clk``
     - out
     - east
     - forwarded
     - line clock forwarded to the B transceiver
   * - ``b_rx``
     - in
     - east
     - ``b_clk``
     - upstream bits from B
   * - ``b_tx``, ``b_tx_en``
     - out
     - east
     - ``b_clk``
     - downstream bits to B, and their enable
   * - ``pdm_data[7:0]``
     - in
     - south
     - ``pdm_clk``, both edges
     - PDM lines, two microphones each; scan chain inputs in test mode
   * - ``pdm_clk[3:0]``
     - out
     - south
     - forwarded
     - microphone clock, 3.072 MHz, each to two PDM lines

In test mode the outputs ``a_tx``, ``a_tx_en``, ``b_tx``, ``b_tx_en``, ``tdm_dout[0]``, ``tdm_dout[1]``,
``tdm_fsync`` and ``line_lock`` carry scan chains 0 to 7.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - interface
     - launch
     - capture
     - budget outside the chip
   * - ``a_rx``
     - A transceiver, rising ``a_clk``
     - rising ``line_clk``
     - input delay 9 ns
   * - ``a_tx``, ``a_tx_en``
     - rising ``line_clk``
     - A transceiver, next rising ``a_clk``
     - output delay 8 ns
   * - ``b_rx``
     - B transceiver, rising ``b_clk``
     - rising ``line_clk``
     - input delay 9 ns against ``b_clk``
   * - ``b_tx``, ``b_tx_en``
     - rising ``line_clk``
     - B transceiver, next rising ``b_clk``
     - output delay 8 ns against ``b_clk``
   * - ``pdm_data``
     - microphone, after each edge of ``pdm_clk``
     - the opposite edge of ``pdm_clk``
     - input delay 70 ns against each edge
   * - ``tdm_din``
     - peer, rising ``tdm_bclk``
     - next rising ``tdm_bclk``
     - input delay 35 ns
   * - ``tdm_dout``, ``tdm_fsync``
     - rising ``tdm_bclk``
     - peer, next rising ``tdm_bclk``
     - output delay 30 ns
   * - ``bist_done``, ``bist_fail``, ``line_lock``
     - rising ``line_clk``
     - board, next rising ``a_clk``
     - output delay half a line period (10.17 ns)

These budgets hold in functional and BIST operation. Every minimum delay is 0 ns, and outputs are timed into a
board load of 5 pF.

Registers
---------

Registers are written and read in-band by control frames. Addresses and fields not listed are refused.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - ``8'h00``
     - ``NODE``
     - read
     - [7:0] node address, [8] discovered
     - 0
   * - ``8'h01``
     - ``CONTROL``
     - read, write
     - [0] ``b_enable``
     - 0
   * - ``8'h02``
     - ``DN_FORMAT``
     - read, write
     - [5:0] slot count (0 to 32; a larger value is used as 32), [10:8] width code
     - 0
   * - ``8'h03``
     - ``UP_FORMAT``
     - read, write
     - [5:0] slot count, [10:8] width code, as ``DN_FORMAT``
     - 0
   * - ``8'h04``
     - ``STATUS``
     - read
     - [0] A locked, [1] B locked, [2] core running, [3] BIST done, [4] BIST fail
     - 0
   * - ``8'h05``
     - ``SLOT_ERRORS``
     - read, write clears
     - [15:0] extract slots with a bad CRC, both directions, saturating
     - 0
   * - ``8'h06``
     - ``CONTROL_ERRORS``
     - read, write clears
     - [15:0] control frames with a bad CRC received while the A side is locked, saturating
     - 0
   * - ``8'h07``
     - ``MAC_CYCLES``
     - read
     - [15:0] the busiest column's busy cycles in one TDM frame, the largest since the last core reset
     - 0
   * - ``8'h40`` + k
     - ``DN_SLOT[k]``
     - read, write
     - [1:0] action (0 pass, 1 extract, 2 insert, 3 pass), [12:8] channel
     - 0
   * - ``8'h60`` + k
     - ``UP_SLOT[k]``
     - read, write
     - [1:0] action, [12:8] channel
     - 0

Write data bits outside the fields are ignored and read as zero. A read returns the value last written, while
the line side takes a new ``CONTROL``, format or slot table value at the next superframe start of its direction:
the downstream start for ``CONTROL``, ``DN_FORMAT`` and ``DN_SLOT``, the upstream start for ``UP_FORMAT`` and
``UP_SLOT``. A slot count above 32 reads back as written.

``NODE``, ``CONTROL``, the formats and the slot tables are reset by ``rst_n`` only, so a line reset or a core
reset keeps them. ``SLOT_ERRORS``, ``CONTROL_ERRORS`` and ``MAC_CYCLES`` are cleared by ``rst_n`` and by a line
reset. A core reset clears no register, but ``MAC_CYCLES`` then reads its old value or zero until the first
whole frame after the reset has been counted, and it is not updated while ``bist_en`` is high.

In ``STATUS``, ``core running`` is set once the core is out of reset, ``bist_en`` is low and the sequencer has
loaded the coefficients, and it is clear otherwise. ``BIST done`` and ``BIST fail`` are the values of the
``bist_done`` and ``bist_fail`` pins. ``B locked`` follows ``b_rx`` also while ``b_enable`` is clear.

For an extract slot the channel is the TDM output channel (0 to 15; 16 to 31 extract to no channel). For an
insert slot the channel is the source: 0 to 15 microphones, 16 to 31 TDM input channels 0 to 15.

Memory BIST
-----------

BIST runs from reset: ``bist_en`` must be high when ``rst_n`` rises, with both clocks running. The core side
first tests the two history macros and the coefficient macro of every column and port B of both slot buffers,
all at once, while port A is idle. The line side then tests port A of both slot buffers while port B is idle.
Each side runs March C- with solid backgrounds over the 256 addresses,
``{w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}``.

``bist_done`` rises when both sides are done. Each side takes 2,569 rising edges of its own clock, counted from
the first edge that samples its start:

- 2 edges through the synchronizer of its start (``bist_en`` for the core side, the core side's done, taken on
  ``a_clk``, for the line side);
- 1 edge to leave idle;
- 2,560 March operations, one an edge (10 on each of 256 addresses);
- 6 edges while the compare of the last read reaches the fail flag (5 counted, then done is set).

With ``bist_en`` high while ``rst_n`` rises, the core side's start is first sampled on the third rising
``core_clk`` edge after ``rst_n`` rises, since its synchronizer is held in reset until the second. So
``bist_done`` rises 2,571 ``core_clk`` edges and then 2,569 ``a_clk`` edges after ``rst_n`` rises, the first of
the ``a_clk`` edges being the first after the core side is done. At the nominal clocks that is 71.57 to 71.60 us
after ``rst_n`` rises.

``bist_fail`` is high when at least one read since the last reset returned a value other than the one its March
element expects, on any macro port. It can rise during the run, as soon as the flag of a failing read reaches the
pin, and does not fall before a reset. It is final from the ``a_clk`` edge on which ``bist_done`` rises, because the line
side's fail flag is set at least one edge before its done and the core side's flag reaches the line side before
the line side starts. Before that only a high ``bist_fail`` means something. The pins do not tell which macro
failed.

If ``bist_en`` falls before ``bist_done`` rises, the side that is running stops on the third edge of its clock
after the fall, the BIST enable of its macros falls on the same edge, and ``bist_done`` stays low. The fail flags
keep what they have seen, and the stop itself never sets one. When ``bist_en`` rises again, that side starts
again from its first March element and takes its 2,569 edges again. A core side that had finished is not
repeated, so then only the line side runs.

``bist_done`` and ``bist_fail`` hold until ``rst_n``. Lowering and raising ``bist_en`` after ``bist_done`` has
risen does not run BIST again: a new run needs ``rst_n`` low and ``bist_en`` high when it rises. A core reset
command or a line reset clears the part of the result that its own domain holds (Where requests meet).

While ``bist_en`` is high the line side works as usual: bits pass through, lock is found and held, and control
frames are decoded, so the node can be discovered and its registers read. The core side does no frame steps, so
TDM frames carry zero, inserted slots carry zero and ``STATUS`` bit 2 is low. Every slot must stay at pass, its
reset value, until ``bist_en`` falls, because the line side's slot buffer accesses are not held off by BIST.

To return to functional operation, ``bist_en`` is lowered. The core side then starts as after a core reset: the
histories are cleared and the coefficients loaded again before ``STATUS`` bit 2 is set, and microphone samples
start with the next TDM frame. ``bist_done`` and ``bist_fail`` keep their values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a slot table or format write during traffic
     - the line side uses the new entry from the next superframe start of its direction; the core's copy
       follows within about 20 core cycles, so inserted words of the next two superframes may be from the old
       channel or zero
   * - two extract slots feeding one TDM channel
     - the later slot in the order downstream 0 to 31, upstream 0 to 31 wins
   * - one source feeding several insert slots
     - every such slot carries the same word
   * - core write and line read of one slot buffer row
     - never at once in normal operation, because the core writes row ``s`` while the A index is ``s - 2``;
       after a core reset a catch-up write can meet a read of a row whose flag is clear, and zero is sent
   * - core read and line write of one slot buffer row
     - never at once, because the core reads row ``s`` while the A index is ``s + 2``
   * - history read against history write in a column
     - CIC samples are written to ``hist0`` only in cycles with no half-band read; half-band results are written
       to ``hist1`` only outside compensation passes, and seven idle cycles separate the last half-band pass
       from the first compensation pass
   * - a second response before the first was sent
     - a response becomes pending eight line cycles after bit 79 of its control frame and from then on replaces
       one that has not started to be sent; an upstream superframe whose bit 16 comes within those eight cycles
       still carries the earlier one
   * - a control frame during a line reset or without lock
     - ignored, and not counted even if its CRC is bad
   * - TDM transmit FIFO without a marked head and 16 words at the check (start of bit period 240 of the
       previous frame)
     - the frame is sent as zero and the head word is dropped; unmarked head words are dropped outside a take,
       so a partial group is discarded up to the next marked head
   * - a marked word before the sixteenth word of a take
     - the take stops and drops that word too, and the frame is sent as zero
   * - a push to a full FIFO
     - dropped
   * - an extract or insert slot while ``bist_en`` is high
     - the line side reads or writes port A of a slot buffer while BIST tests that buffer, and the macro has no
       conflict handling, so the slot's word and the BIST result are undefined
   * - ``bist_en`` raised without a reset
     - if BIST has not finished since the last reset it starts at once, in the middle of traffic, with the outcome of
       the row above for every slot in use; after ``bist_done`` has risen nothing happens
   * - a core reset command while ``bist_en`` is high
     - the core side clears its fail flag and runs BIST again from its start; a line side in progress stops and
       runs again after it; if both had finished, ``bist_done`` stays high while the core side runs again, and
       ``bist_fail`` can fall and rise again
   * - a core reset command after BIST, with ``bist_en`` low
     - the core side's fail flag is cleared, so ``bist_fail`` shows the line side's result alone, and
       ``bist_done`` stays high
   * - a line reset during or after BIST
     - ``bist_done`` and ``bist_fail`` fall; when ``a_clk`` returns, ``bist_fail`` shows the core side's flag
       again, and if ``bist_en`` is still high the line side runs again and ``bist_done`` rises after it
