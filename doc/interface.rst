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
     - core clock; scan clock in test mode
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
     - async
     - runs memory BIST from reset while high; taken through a synchronizer in each domain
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
     - TDM bit clock
   * - ``tdm_fsync``
     - out
     - north
     - ``tdm_bclk``
     - TDM frame sync, high in bit period 0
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
     - line clock from the A transceiver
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
     - microphone clock, ``pdm_clk[j]`` to PDM lines 2j and 2j + 1

In test mode eight of the outputs carry the scan chains (Test mode and scan).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock pin
     - frequency
     - period
     - source
   * - ``core_clk``
     - 133 MHz
     - 7.5188 ns
     - board oscillator, asynchronous to ``a_clk``; scan clock of 20 MHz in test mode
   * - ``a_clk``
     - 49.152 MHz (1,024 x 48 kHz)
     - 20.3451 ns
     - A transceiver
   * - ``b_clk``
     - as ``a_clk``
     - as ``a_clk``
     - ``a_clk`` passed on to the B transceiver, which sends ``b_rx`` on it
   * - ``tdm_bclk``
     - 12.288 MHz
     - 81.3802 ns
     - ``a_clk`` divided by 4
   * - ``pdm_clk[3:0]``
     - 3.072 MHz
     - 325.5208 ns
     - ``a_clk`` divided by 16, the same clock on all four pads

``tdm_bclk`` and ``pdm_clk`` come from a 10-bit divider count ``d`` that steps on rising ``a_clk`` edges, so
they change only on those edges. ``tdm_bclk`` is high while ``d[1]`` is low and ``pdm_clk`` while ``d[3]`` is
low: ``tdm_bclk`` rises where ``d`` becomes a multiple of 4, ``pdm_clk`` where it becomes a multiple of 16, and
a TDM frame starts where ``d`` becomes 0.

The divider is steered so that ``d`` becomes 0 on the ``a_clk`` edge that samples downstream bit 512 on ``a_rx``.
``d`` holds on an edge when, after the edge before, ``d`` differs from its target, ``d[1:0]`` is 3 and ``d`` did
not hold on that edge. On the edge after a sync search reload, the target is still the one that the count would
have given without the reload. A hold lengthens one low phase of ``tdm_bclk`` (and the ``pdm_clk`` phase around
it) by one line period and never makes a short pulse. After a new lock the divider reaches its target within 5,115
line cycles (five frames), and it does not move while lock is held. Before lock the target follows the A bit
counter, which the sync search reloads.

In a line reset ``d`` is 0 and both divided clocks are held high, so the first TDM frame after the reset starts
without a rising edge of either and without ``tdm_fsync``. In test mode ``b_clk``, ``tdm_bclk`` and every
``pdm_clk`` pad carry ``core_clk``.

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
   * - every input and output in test mode
     - tester or chip, rising ``core_clk``
     - chip or tester, next rising ``core_clk``
     - input and output delay a quarter of the scan period (12.5 ns)

The budgets above the last row hold in functional and BIST operation, and the last row in test mode. Every
minimum delay is 0 ns, and outputs are timed into a board load of 5 pF.

Line format at the pins
-----------------------

Each direction carries one 1,024-bit superframe every 48 kHz frame, one bit a line cycle. The downstream stream
enters on ``a_rx`` and leaves on ``b_tx``, and the upstream stream enters on ``b_rx`` and leaves on ``a_tx``. Bits
are numbered 0 to 1,023 in the order sent, and fields are sent most significant bit first. The bit sampled on
``a_rx`` at a rising edge of ``a_clk`` leaves on ``b_tx`` at the fourth rising edge after it, and likewise from
``b_rx`` to ``a_tx``, locked or not.

.. list-table::
   :header-rows: 1

   * - bits
     - downstream
     - upstream
   * - 0 to 15
     - sync word ``16'hE4B1``
     - sync word ``16'h1B4E``
   * - 16 to 79
     - control frame
     - response frame
   * - 80 onwards
     - downstream slots
     - upstream slots
   * - after the last slot
     - idle (zero data)
     - idle (zero data)

Sync words are sent as they are. Every bit from 16 to 1,023 is the data bit XOR the output of a 15-bit Fibonacci
LFSR ``s`` with polynomial x\ :sup:`15` + x\ :sup:`14` + 1, which is ``15'h7FFF`` at bit 16. For each bit from 16
on the output is ``o = s[14] ^ s[13]``, and then ``s <= {s[13:0], o}``.

Slot ``k`` (0 to count - 1) starts at bit ``80 + k * (W + 4)`` and holds ``W`` data bits, then a 4-bit CRC.
``W`` is set by the direction's width code: codes 0 to 6 give 8, 12, 16, 20, 24, 28 and 32 bits, and code 7
gives 32. A slot whose last CRC bit would lie beyond bit 1,023 is not processed and passes unchanged, so at most
29 slots of 28 bits and 26 of 32 bits are used. A slot word is 32 bits, with the data bits left-justified in
bits 31 down to ``32 - W`` and the rest zero.

The slot CRC is CRC-4 with polynomial x\ :sup:`4` + x + 1 over the ``W`` descrambled data bits in the order sent,
starting from zero, with no final XOR. Its register ``c`` takes each bit ``d`` as ``f = c[3] ^ d``,
``c <= {c[2:0], 1'b0} ^ (f ? 4'b0011 : 4'b0000)``, and it is sent ``c[3]`` first, scrambled like the data. The
control and response frames carry CRC-8 with polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1 (``8'h07``) over
their 56 leading bits, in the same form. All-zero data has an all-zero CRC, so an idle frame or slot is all zero
before scrambling.

.. list-table::
   :header-rows: 1

   * - frame bits
     - control frame
     - response frame
   * - 63 to 56
     - target node address (``8'hFF`` broadcast)
     - responding node address
   * - 55 to 52
     - command
     - response code: 0 none, 1 acknowledge, 2 refused
   * - 51 to 44
     - register address
     - register address, echoed
   * - 43 to 12
     - write data
     - read data, zero unless the command was a read
   * - 11 to 8
     - zero
     - command, echoed
   * - 7 to 0
     - CRC-8
     - CRC-8

Frame bit 63 is superframe bit 16.

.. list-table::
   :header-rows: 1

   * - code
     - command
     - taken by
     - effect
   * - 0
     - no operation
     - nobody
     - none
   * - 1
     - discover
     - a node that is not yet discovered, for a target other than ``8'hFF``
     - the node takes the target field as its address and becomes discovered
   * - 2
     - write
     - the addressed node, or every discovered node for a broadcast
     - the register is written
   * - 3
     - read
     - the addressed node
     - the register is read into the response
   * - 4
     - core reset
     - the addressed node, or every discovered node for a broadcast
     - the core domain is reset alone (Resets)
   * - other
     - none
     - the addressed node
     - refused

A command for our own address is taken only once we are discovered. It gets a response with code 1, or code 2
when the command or the register address is not valid: a write to a read-only or unlisted register, a read of an
unlisted register, an unknown command, or a discover once we are discovered. A discover that we take is answered
with code 1 from the new address. A broadcast, a no operation and a command for another node get no response from
us. A control frame with a bad CRC is ignored and counted, and control frames are decoded only while the A side is
locked.

The response goes into the response frame of the first upstream superframe whose bit 16 is sampled on ``b_rx`` at
least eight ``a_clk`` edges after bit 79 of the control frame was sampled on ``a_rx``. It replaces the response
frame that came from below, with a new CRC, and it waits while the upstream stream is not locked. When we
originate the upstream stream, its bit 16 comes with downstream bit 16, so the response goes into the next
superframe. Response frames from nodes below pass unchanged.

A control frame is decoded on the third ``a_clk`` edge after the one that samples its bit 79, and its write
acts there. An upstream superframe whose bit 0 is sampled two or more edges after bit 79 is processed with it.
A clear wins over an error counted on the same edge. If ``a_clk`` stops before that edge, the frame is dropped
whole or acts whole when the clock returns.

Each side searches its received stream for its sync word on every bit. A match loads the side's bit counter so
that the bit just received is bit 15, and the side locks when the sync word is found again at bit 15 of the next
superframe; a miss there returns to the search. While checking or locked, sync words at other places are
ignored, and the fourth missed sync word in a row drops lock, so lock holds through three. ``line_lock`` is the
A side's lock, and the B side's is ``STATUS`` bit 1. The A side's counter gives the node's frame timing: a
superframe starts (bit 0) where it wraps from 1,023 to 0. The first control frame decoded after lock is gained
is the one of the superframe whose sync word gave lock.

Each slot of each direction has one action in the slot tables (Registers). Actions apply only while the
stream's side is locked: the A side for downstream, and for upstream the B side, or the A side when we originate
the stream.

- Pass: the slot leaves as it came.
- Extract: the slot leaves as it came, and its word goes to TDM (TDM port). If its CRC is bad, the word is zero
  and the error is counted in ``SLOT_ERRORS``.
- Insert: the data bits and the CRC are replaced by the word of the slot's source and its CRC, both scrambled.
  Where the source has nothing to give, zero data is sent with a zero CRC.

A loss of lock stops insert and extract at once: the rest of the superframe passes unchanged, and a partly
received extract slot gives no word. An extract slot whose last CRC bit is sampled on one of the last four
``a_clk`` edges before a line clock gap or a line reset can give no word.

While ``CONTROL.b_enable`` is clear we are the last node. ``b_tx`` and ``b_tx_en`` are low, and we originate the
upstream stream as a node below would that is aligned to the A side and has nothing to add: its sync word and
scrambled zero data, with our response frame and inserted slots. The originated superframe leaves ``a_tx`` four
cycles after the matching downstream bit arrived on ``a_rx``.

A ``CONTROL`` write decoded in A superframe s - 1 switches ``b_enable`` for superframe s, on the edge that
launches downstream bit 0 of s on ``b_tx``, four edges after the one that samples it on ``a_rx``. ``b_tx_en``
changes on that edge. A write decoded before a line reset switches ``b_enable`` at the first wrap of the A bit
counter after the reset. When ``b_enable`` is cleared, ``a_tx`` forwards ``b_rx`` up to the bit sampled with
downstream bit 1,023 of s - 1, and then carries the whole originated superframe s, from its sync word on, which
counts as superframe s. When it is set, the originated superframe s - 1 goes out whole, and ``a_tx`` then carries
``b_rx`` from the bit sampled with downstream bit 0 of s. A forwarded superframe taken up after its bit 16 passes
unchanged until its next bit 0. ``a_tx_en`` is high from one line cycle after ``line_lock`` rises or from the
edge on which a set ``b_enable`` takes effect, until ``b_enable`` is clear and one line cycle has passed since
``line_lock`` fell, and ``a_tx`` is low whenever ``a_tx_en`` is low.

The slots and the response frame of the upstream superframe that a switch of ``b_enable`` cuts are free after
the switch. A response cut by a loss of lock can be sent again once the stream is locked.

Registers
---------

Registers are written and read in-band by control frames. Addresses not listed are refused, and so are writes
to the read-only registers.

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
reset. After a line reset ``MAC_CYCLES`` reads zero until the core has counted its next whole frame, about three
superframes later, since the CIC gives no output for eight quarters. A core reset clears no register, but
``MAC_CYCLES`` then reads its old value, zero, or the count of a first frame that a line reset cut short, until
the first whole frame after the reset has been counted, and it is not updated while ``bist_en`` is high.

In ``STATUS``, ``core running`` is set once the core is out of reset, ``bist_en`` is low and the sequencer has
loaded the coefficients, and it is clear otherwise. ``BIST done`` and ``BIST fail`` are the values of the
``bist_done`` and ``bist_fail`` pins. ``B locked`` follows ``b_rx`` also while ``b_enable`` is clear.

For an extract slot the channel is the TDM output channel (0 to 15; 16 to 31 extract to no channel). For an
insert slot the channel is the source: 0 to 15 microphones, 16 to 31 TDM input channels 0 to 15.

TDM port
--------

The chip is the TDM master. A TDM frame is 256 bit periods of ``tdm_bclk`` and starts at downstream bit 512
(Clocks). ``tdm_fsync`` is high in bit period 0 only. In bit period ``k`` (0 to 255), lane ``l`` of ``tdm_dout``
and of ``tdm_din`` carries bit ``31 - (k mod 32)`` of slot ``k / 32``, which is TDM channel ``8 * l + k / 32``.
Outputs change on the rising edge that starts a bit period, and ``tdm_din`` is sampled on the rising edge that
ends it.

Output channel ``c`` carries the word of the extract slot whose channel is ``c``, or zero when no slot feeds it.
A word extracted from superframe ``s`` goes out in the TDM frame that starts at A bit 512 of superframe
``s + 2``. Input channel ``c`` is insert source ``16 + c``, and the words of the TDM frame that starts at A bit
512 of superframe ``s`` are inserted in superframe ``s + 4``. An insert slot takes the latest word received on
its channel, and zero while nothing has come since the last core reset. An upstream superframe counts as
superframe ``s`` when its bit 0 arrives during A superframe ``s``.

A frame is sent as zero when its transmit group is missing or broken (Where requests meet). A received frame is
used only if it was received from its first bit, so the first frame after a line reset is dropped. A line
reset less than 17 bit periods after a received frame ends can lose some of its words, and their channels keep
the word before. Until the divider reaches its target after a line reset, a TDM frame carries zero or a whole
earlier group.

Microphones
-----------

PDM line ``n`` (``pdm_data[n]``) carries microphones ``2n`` and ``2n + 1``. Microphone ``2n`` drives its bit
after the rising edge of ``pdm_clk`` and microphone ``2n + 1`` after the falling edge, and we take ``2n`` on the
falling edge and ``2n + 1`` on the rising edge. A TDM frame holds 64 microphone periods, period ``p`` starting at
the rising edge of ``pdm_clk`` where ``d = 16 p``. Its two bits are the one taken at the falling edge inside it
and the one taken at the rising edge that ends it. Sixteen periods make a quarter.

Every TDM frame gives one signed 24-bit sample a microphone, through the CIC, half-band and compensation filters
(specification, Microphone path), and the reference model gives the expected values. Microphone ``m`` is insert
source ``m``, with the slot word ``{sample, 8'h00}``. The sample computed from the TDM frame that starts at A bit
512 of superframe ``s`` is inserted in superframe ``s + 4``.

- After a line reset the CIC starts from zero, and the first eight quarters give no output. A line reset keeps
  the filter histories, so the samples of the 56 TDM frames after it are free.
- After a core reset and after BIST the histories are cleared and the coefficients loaded, which ends about 355
  core cycles after the reset ends or ``bist_en`` falls. Samples are taken from the first quarter 0 whose words
  reach the sequencer after that (specification, Pass timing).
- An alternating pattern on a line (a zero in even and a one in odd microphone periods) gives a CIC output of
  exactly zero, so a testbench that drives it for at least the whole TDM frame before its data starts from
  histories as if cleared. The reference vectors assume this, with their first frame at least eight quarters
  after a line reset.

Resets
------

``rst_n`` is asserted asynchronously and resets both domains and every register. Each domain leaves reset on the
second rising edge of its own clock after ``rst_n`` rises (``core_clk`` for the core, ``a_clk`` for the line
side), so both clocks must run when it is released. ``test_mode`` must be set before ``rst_n`` rises and held.

While the line domain is in reset, ``a_tx``, ``a_tx_en``, ``b_tx``, ``b_tx_en``, ``line_lock``, ``tdm_dout``,
``tdm_fsync``, ``bist_done`` and ``bist_fail`` are low, ``tdm_bclk`` and ``pdm_clk`` are high, and ``b_clk``
follows ``a_clk``. The first four launches on ``a_tx`` and ``b_tx`` after the line domain leaves reset are
zero. No port accepts a transfer while the logic behind it is in reset. After ``rst_n`` we are not
discovered, every slot is pass and ``b_enable`` is clear, so ``b_tx`` and ``b_tx_en`` stay low and we originate
the upstream stream once the A side locks.

Each domain also has a reset of its own:

.. list-table::
   :header-rows: 1

   * - event
     - cause
     - seen at the pins
     - kept
   * - line clock gap
     - no ``a_clk`` edge for 8 core cycles
     - both locks drop at once, so ``line_lock`` falls and insert and extract stop; the bit counters go on when the
       clock returns, and lock is searched for again from the fourth ``a_clk`` edge after the clock returns; a
       sync word that ends earlier loads the bit counter but starts no check
     - everything else
   * - line reset
     - no ``a_clk`` edge for 64 core cycles
     - asserted at once and released on the fourth ``a_clk`` edge after it returns; the outputs are as in reset
       above, pass-through stops, lock is lost, the CIC starts again from zero, and ``SLOT_ERRORS``,
       ``CONTROL_ERRORS``, ``MAC_CYCLES``, a pending response and the line side's BIST result are cleared; the
       bit counters are cleared, and the first cycle after the reset counts as an A superframe start
     - ``NODE``, ``CONTROL``, the formats and the slot tables
   * - core reset
     - a core reset command, for 16 core cycles
     - acknowledged like other commands; decimation and TDM data stop and restart cleanly, ``STATUS`` bit 2 is low
       until the coefficients are loaded again, and the core side's BIST result is cleared
     - every register, pass-through and lock; the line side goes on extracting and inserting

A stop only just longer than 8 or 64 core cycles can be acted on up to six core cycles after ``a_clk`` returns,
so ``line_lock``, or every line output, can then change between ``a_clk`` edges.

For a core reset command decoded in superframe ``n``, inserted slots of superframes ``n + 1`` to ``n + 3``
carry zero, and from ``n + 4`` on they carry words received or computed after the reset. Those of ``n - 1`` and
``n`` carry their word or zero. After a line reset the A side must lock again before a control frame is decoded
(Line format at the pins), while after a core reset the next control frame is decoded as usual.

Test mode and scan
------------------

Test mode is entered by holding ``test_mode`` high, with ``bist_en`` low. Every clock tree then runs on
``core_clk``, the divided clocks included, and ``a_clk`` is not used. Every reset synchronizer is bypassed, so
``rst_n`` resets every flop directly and must be high to shift or capture. Eight outputs carry the chain ends:

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
   * - 0
     - ``pdm_data[0]``
     - ``a_tx``
   * - 1
     - ``pdm_data[1]``
     - ``a_tx_en``
   * - 2
     - ``pdm_data[2]``
     - ``b_tx``
   * - 3
     - ``pdm_data[3]``
     - ``b_tx_en``
   * - 4
     - ``pdm_data[4]``
     - ``tdm_dout[0]``
   * - 5
     - ``pdm_data[5]``
     - ``tdm_dout[1]``
   * - 6
     - ``pdm_data[6]``
     - ``tdm_fsync``
   * - 7
     - ``pdm_data[7]``
     - ``line_lock``

While ``scan_en`` is high, each rising ``core_clk`` edge shifts every chain by one bit, at up to 20 MHz, and
every clock gate is open. With ``scan_en`` low the next edge captures. ``scan_en`` must be low outside test
mode, because it drives the scan enables and the clock gates' test enables directly. The macros are not in the
chains.

Falling-edge flops stand first in their chain, and a lockup latch joins a chain where it passes from one clock
tree to another. So a chain takes one shift cycle for each rising-edge flop, plus one for each falling-edge flop
but the first. Inputs change within a quarter scan period of the rising edge (Interface timing), so they are
stable at the falling edge that a leading falling-edge flop takes. The chains are stitched after placement, and
their order and length come with each stitched netlist. In run 16 they hold 1,243 or 1,244 flops, and chain 0
begins with 16 falling-edge flops.

Test mode is left through a reset: ``scan_en`` is lowered, then ``test_mode`` while ``rst_n`` is low, and
``rst_n`` is released.

Memory BIST
-----------

BIST runs from reset: ``bist_en`` must be high when ``rst_n`` rises, with both clocks running. The core side
first tests the two history macros and the coefficient macro of every column and port B of both slot buffers,
all at once, while port A is idle. The line side then tests port A of both slot buffers while port B is idle,
except for a few core reads when ``bist_en`` falls during that test (below). Each side runs March C- with solid
backgrounds over the 256 addresses, ``{w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}``.

``bist_done`` rises when both sides are done. Each side takes 2,569 rising edges of its own clock, counted from
the first edge that samples its start:

- 2 edges through the synchronizer of its start (for the core side ``bist_en`` in release 1.0 and, in release
  1.1, the line side's synchronized ``bist_en`` delayed by one ``a_clk`` edge, taken on ``core_clk``, and for the
  line side the core side's done, taken on ``a_clk``);
- 1 edge to leave idle;
- 2,560 March operations, one an edge (10 on each of 256 addresses);
- 6 edges while the compare of the last read reaches the fail flag (5 counted, then done is set).

With ``bist_en`` high while ``rst_n`` rises, the core side's start is first sampled on the third rising
``core_clk`` edge after ``rst_n`` rises, since its synchronizer is held in reset until the second. So
``bist_done`` rises 2,571 ``core_clk`` edges and then 2,569 ``a_clk`` edges after ``rst_n`` rises, the first of
the ``a_clk`` edges being the first after the core side is done. At the nominal clocks that is 71.57 to 71.60 us
after ``rst_n`` rises.

In release 1.1 the core side starts only after the line side holds its port of the slot buffers, so BIST needs
``a_clk`` to start as well as to finish, and the core side waits while ``a_clk`` is stopped. Its 2,569 edges are
counted from the first ``core_clk`` edge after the ``a_clk`` edge that is the third to sample ``bist_en`` high,
which is the edge on which the line side performs its last access to the slot buffers. From reset that ``a_clk``
edge is the fifth after ``rst_n`` rises. The core side's 2,568 further periods are 949.04 line periods at the
nominal clocks, so the line side's start is sampled on the 950th ``a_clk`` edge after it, and ``bist_done``
rises on the 3,523rd ``a_clk`` edge after ``rst_n`` rises, 71.66 to 71.68 us after it.

``bist_fail`` is high when at least one read since the last reset returned a value other than the one its March
element expects, on any macro port. It can rise during the run, as soon as the flag of a failing read reaches
the pin, and does not fall before a reset. It is final from the ``a_clk`` edge on which ``bist_done`` rises,
because the line side's fail flag is set at least one edge before its done and the core side's flag reaches the
line side before the line side starts. Before that only a high ``bist_fail`` means something. The pins do not
tell which macro failed.

If ``bist_en`` falls before ``bist_done`` rises, the side that is running stops on the third edge of its clock
after the fall, the BIST enable of its macros falls on the same edge, and ``bist_done`` stays low. The fail flags
keep what they have seen, and the stop itself never sets one. When ``bist_en`` rises again, that side starts
again from its first March element and takes its 2,569 edges again. A core side that had finished is not
repeated, so then only the line side runs.

When ``bist_en`` falls during the line side's run, the core side resumes its frame steps while the line side
finishes its last March operations. The core's first extract read of a slot buffer can come on the seventh
``core_clk`` edge after the fall, at least 45.1 ns after it, and the line side's last March operation is on the
third ``a_clk`` edge after the fall, at most 61.0 ns after it (81.4 ns if the first stage of the line side's
``bist_en`` synchronizer goes metastable). So at most three extract reads (five in the metastable case) can come
up to 15.9 ns (36.3 ns) before the line side's March ends. The core writes nothing to the slot buffers in that
time. ``bist_done`` stays low, ``bist_fail`` is not affected, and the words read go to TDM channels that must not
be checked (table below). Release 1.0 behaves the same.

``bist_done`` and ``bist_fail`` hold until ``rst_n``. Lowering and raising ``bist_en`` after ``bist_done`` has
risen does not run BIST again: a new run needs ``rst_n`` low and ``bist_en`` high when it rises. A core reset
command or a line reset clears the part of the result that its own domain holds (Where requests meet). After a
line reset with ``bist_en`` high, the line side's start is the core side's done again, whose synchronizer
leaves reset with the line domain, so ``bist_done`` rises on the 2,573rd ``a_clk`` edge after the clock
returns.

While ``bist_en`` is high the line side works as usual: bits pass through, lock is found and held, and control
frames are decoded, so the node can be discovered and its registers read. The core side does no frame steps, so
TDM frames carry zero and ``STATUS`` bit 2 is low.

In release 1.1 slots may be assigned and used at any time during BIST. The line side performs no access to its
port of the slot buffers from the fourth ``a_clk`` edge that samples ``bist_en`` high, and accesses it again from
the fifth edge that samples ``bist_en`` low. An inserted slot carries zero with a correct CRC when its read is
registered on any ``a_clk`` edge from the third that samples ``bist_en`` high to the third that samples it low,
and an extracted word whose write is registered on those edges is dropped. An insert slot's read is registered
on the edge that samples the bit ``W`` bits before the slot's first bit, on its stream's receive pin (``a_rx``
when we originate). An extract slot's write, and its error count, is registered on the third edge after the one
that samples its last CRC bit. The BIST result depends on the macros alone. In release 1.0 every slot must stay
at pass, its reset value, until ``bist_en`` falls, because the line side's slot buffer accesses are not held off
by BIST.

To return to functional operation, ``bist_en`` is lowered. The core side then starts as after a core reset: the
histories are cleared and the coefficients loaded again before ``STATUS`` bit 2 is set, and microphone samples
start as after a core reset (Microphones). ``bist_done`` and ``bist_fail`` keep their values.

In release 1.1 the slot contents after BIST are as follows. Let m be the superframe that holds the third
``a_clk`` edge sampling ``bist_en`` low, and n the first superframe on which the core steps afterwards: m + 1, or
m when ``bist_en`` falls within three line cycles of the start of superframe m.

.. list-table::
   :header-rows: 1

   * - slots
     - superframes or rows
     - content
   * - inserted
     - up to n - 2
     - zero, with a correct CRC
   * - inserted
     - n - 1 to n + 2
     - zero or a whole word of the slot's source; the core keeps its source words through BIST, so the word can
       be the last one taken before BIST, for a TDM input channel normally that of the TDM frame received when
       ``bist_en`` rose. After a core reset these slots are zero instead
   * - inserted
     - n + 3 on
     - the word of the slot's source, as in TDM port
   * - extracted
     - rows read by the core before its step m + 3
     - what BIST left in the buffer, except words of row m extracted after the line side's accesses resumed:
       all zero after a complete run, a solid March background after a run cut short, or the words from before BIST if the March never
       started; the TDM channels fed from these rows must not be checked
   * - extracted
     - row m + 1 on
     - the extracted word, sent in the TDM frame that starts at A bit 512 of superframe ``s + 2`` for row ``s``;
       a slot of rows m + 1 to n that a loss of lock leaves unwritten keeps what BIST left

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a slot table or format write during traffic
     - the line side takes it at the superframe start that Registers gives, and the core's copy within about 20
       core cycles; inserted words of rows up to n + 2, where n is the A superframe in which the write is
       decoded, can come from the old channel or be zero, and in the two TDM frames after the write the output
       channels of the old and the new entry can carry any word
   * - two extract slots feeding one TDM channel
     - the later slot in the order downstream 0 to 31, upstream 0 to 31 wins
   * - one source feeding several insert slots
     - every such slot carries the same word
   * - core write and line read of one slot buffer row
     - never at once in normal operation, because the core writes row ``s`` while the A index is ``s - 2``;
       after a core reset, and in release 1.1 after BIST, a catch-up write can meet a read of a row whose flag
       is clear, and zero is sent; the catch-up writes no extract slot of a row up to the A index, so the line
       side's extracted words there are kept
   * - core read and line write of one slot buffer row
     - never at once, because the core reads row ``s`` while the A index is ``s + 2``
   * - core read and line BIST operation on one slot buffer word
     - only when ``bist_en`` falls during the line side's BIST run (Memory BIST gives the bound); the read
       returns an undefined word, which goes to a TDM channel that must not be checked, and the BIST result is
       not affected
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
     - release 1.1: the line side does not access the slot buffer (Memory BIST), so the inserted word is zero,
       the extracted word is dropped and the BIST result is that of the macros; release 1.0: the line side
       reads or writes port A of a slot buffer while BIST tests that buffer, and the macro has no conflict
       handling, so the slot's word and the BIST result are undefined
   * - ``bist_en`` raised without a reset
     - if BIST has not finished since the last reset it starts at once, in the middle of traffic, with the
       outcome of the row above for every slot in use; after ``bist_done`` has risen nothing happens. A TDM
       group that the core is pushing when it sees ``bist_en`` carries zero in place of the words it has not
       yet read
   * - a core reset command while ``bist_en`` is high
     - the core side clears its fail flag and runs BIST again from its start; a line side in progress stops and
       runs again after it; if both had finished, ``bist_done`` stays high while the core side runs again, and
       ``bist_fail`` can fall and rise again; in release 1.1 the line side's hold stays in place throughout
   * - a core reset command after BIST, with ``bist_en`` low
     - the core side's fail flag is cleared, so ``bist_fail`` shows the line side's result alone, and
       ``bist_done`` stays high
   * - a line reset during or after BIST
     - ``bist_done`` and ``bist_fail`` fall; when ``a_clk`` returns, ``bist_fail`` shows the core side's flag
       again, and if ``bist_en`` is still high the line side runs again and ``bist_done`` rises after it; in
       release 1.1 a core side run goes on undisturbed while ``a_clk`` is stopped, because the line side's hold
       is reset by ``rst_n`` alone
