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
