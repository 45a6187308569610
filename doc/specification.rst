Kenora-ABN specification
========================

Kenora-ABN is one node of a daisy-chained automotive audio bus, built as a 64-pad chip in IHP SG13G2.
The upstream (A) transceiver recovers the bus and gives us one bit a line clock (``a_clk``, 49.152 MHz).
Every received bit is passed on to the far side after a fixed latency of four line cycles.
The node takes out (extracts) or puts in (inserts) the slots that the bus main node assigned to it, decimates
sixteen PDM microphones to 24-bit samples at 48 kHz, and exchanges audio with a two-lane TDM port.
The core logic runs on ``core_clk`` at 133 MHz.

This document is the specification that the RTL, the reference model (``model/``) and the testbench are
written from. The port and register tables are in the interface specification (``doc/interface.rst``).

Units and hierarchy
-------------------

The chip is one flat level, ``kenora``. The top module ``kenora_chip`` holds the 64 pads and the core
``kenora_core`` (instance ``u_core``). Synthesis keeps module names.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_clock_reset``
     - ``clock_reset``
     - all
     - test clock muxes, reset synchronizers, line clock monitor, core reset pulse
   * - ``u_lock_a``, ``u_lock_b``
     - ``superframe_lock``
     - line
     - sync search and flywheel lock of the stream received on A and on B
   * - ``u_divider``
     - ``clock_divider``
     - line
     - microphone and bit clock dividers, steered to the A superframe
   * - ``u_framer_a``, ``u_framer_b``
     - ``line_framer``
     - line
     - descrambler and scrambler, slot CRC, extract and insert, pass-through of one direction
   * - ``u_scheduler``
     - ``slot_scheduler``
     - line
     - control frame decode, registers, slot tables, responses, discovery
   * - ``u_line_port``
     - ``slot_line_port``
     - line
     - port A of both slot buffers, superframe indices in Gray code, insert valid flags
   * - ``u_slot_dn``, ``u_slot_up``
     - ``sram_2p_256x32``
     - line and core
     - slot buffers, downstream and upstream
   * - ``u_core_engine``
     - ``slot_core_engine``
     - core
     - port B of both slot buffers, slot table copy, moves words to TDM and from the decimator and TDM
   * - ``u_pdm_capture``
     - ``pdm_capture``
     - mic
     - capture of eight PDM lines on both edges
   * - ``u_cic``
     - ``cic_decimator``
     - line
     - sixteen fourth-order CIC decimators by 16
   * - ``u_cic_fifo``
     - ``cic_fifo``
     - line to core
     - asynchronous FIFO of CIC samples
   * - ``u_sequencer``
     - ``decimation_sequencer``
     - core
     - schedule of half-band and compensation passes, coefficient table and loader, history clear
   * - ``gen_column[c].u_column``
     - ``mac_column``
     - core
     - two history macros, one coefficient macro, multiplier and accumulator
   * - ``u_tdm``
     - ``tdm_port``
     - ``tdm_bclk``
     - TDM shift registers, two lanes each way
   * - ``u_tdm_tx_fifo``, ``u_tdm_rx_fifo``
     - ``tdm_fifo``
     - core and ``tdm_bclk``
     - asynchronous FIFOs of TDM words
   * - ``u_mbist_core``, ``u_mbist_line``
     - ``mbist_controller``
     - core, line
     - March C- over every macro port

The parameter ``MAC_COLUMNS`` of ``kenora_core`` sets the number of MAC columns (2 or 3, default 2).
Wrappers: ``sram_2p_256x32``, ``sram_1p_256x48``, ``sram_1p_256x32`` (each holds ``u_macro`` and its BIST
stages, ``mbist_port``),
``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux`` (``sg13g2_mux2_2``), ``clock_buffer`` (``sg13g2_buf_8``),
``clock_inverter`` (``sg13g2_inv_4``), ``synchronizer`` (two flops, parameter for the reset value),
``reset_synchronizer``, ``test_mux`` (``sg13g2_mux2_1``), ``lockup_latch`` (``sg13g2_dllrq_1``), ``pad_input``
(``sg13g2_IOPadIn``) and ``pad_output`` (``sg13g2_IOPadOut16mA``). Each kit cell inside a wrapper is named
``u_cell``.

Line format
-----------

A 48 kHz frame is 1,024 line clocks. Each direction carries one 1,024-bit superframe a frame on its own wire
pair: the downstream stream is received on ``a_rx`` and sent on ``b_tx``, the upstream stream is received on
``b_rx`` and sent on ``a_tx``. Bits are numbered 0 to 1,023 in the order sent. Multi-bit fields are sent most
significant bit first.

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

Sync words are sent as they are. Every bit from 16 to 1,023 is scrambled: the bit on the wire is the data
bit XOR the scrambler output. The scrambler is a 15-bit Fibonacci LFSR ``s`` with polynomial
x\ :sup:`15` + x\ :sup:`14` + 1. At bit 16 of each superframe ``s = 15'h7FFF``. For each bit from 16 on,
the output is ``o = s[14] ^ s[13]`` and then ``s <= {s[13:0], o}``. The descrambler is the same sequence.

Slot ``k`` (0 to count - 1) of a direction starts at bit ``80 + k * (W + 4)``, where ``W`` is the direction's
slot width. It holds ``W`` data bits and then a 4-bit CRC. A slot whose last CRC bit would lie beyond bit
1,023 is not processed and passes unchanged. The width code ``0`` to ``6`` gives 8, 12, 16, 20, 24, 28 and
32 bits; code ``7`` gives 32 bits. The slot count is 0 to 32; a larger written value is taken as 32.
A slot word is 32 bits, left-justified: the data bits of a slot are word bits 31 down to ``32 - W``, and the
remaining bits are zero.

The slot CRC is CRC-4 with polynomial x\ :sup:`4` + x + 1, initial value zero, no final XOR, computed over
the ``W`` descrambled data bits in the order sent. Its register ``c`` is updated per bit ``d`` as
``f = c[3] ^ d``, ``c <= {c[2:0], 1'b0} ^ (f ? 4'b0011 : 4'b0000)``. The CRC is sent ``c[3]`` first and
is scrambled like the data. The control and response frames carry CRC-8 with polynomial
x\ :sup:`8` + x\ :sup:`2` + x + 1 (``8'h07``), initial value zero, over their 56 leading bits, in the same bit-serial form.
All-zero data has an all-zero CRC, so an idle frame or slot is all zero before scrambling.

Control and response frames
---------------------------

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

Frame bit 63 is superframe bit 16. The commands are:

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
     - a node that is not yet discovered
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
     - the core domain is reset alone
   * - other
     - none
     - the addressed node
     - refused

A node that takes a command for its own address (not a broadcast) responds with code 1, or code 2 when
the command or the register address is not valid (a write to a read-only or unlisted register, a read of an
unlisted register, an unknown command). A broadcast, a no operation and a command for another node get no
response from us. A control frame with a bad CRC is ignored and counted. A control frame is decoded only
while the A side is locked.

The response is placed in the response frame of the first upstream superframe whose bit 16 reaches framer B
at least eight line cycles after bit 79 of the control frame reached framer A. The response replaces the
response frame that arrived from below, with a new CRC. Response frames from nodes below pass unchanged.
Only one response is pending at a time. A response becomes pending eight line cycles after bit 79 of its
control frame, and from then on it replaces an earlier one that has not started to be sent; a response frame
that reaches framer B within those eight cycles still carries the earlier one.

Writes to the format registers, to ``CONTROL`` and to the slot tables take effect on the line side at the
next superframe start of their direction (bit 0 of the downstream superframe for ``CONTROL`` and the
downstream entries, the next upstream superframe start for the upstream entries), so a superframe is always
processed with one table. The core's copy of the slot tables (see below) takes each write within about
20 core cycles of its decode. Inserted words of rows up to n + 2, where n is the A superframe in which the
write is decoded, can come from the old channel or be zero.

Pass-through, extract and insert
--------------------------------

Each received stream is passed to the far side with a latency of exactly four line cycles: the bit sampled
from ``a_rx`` at a rising edge of ``a_clk`` is launched on ``b_tx`` at the fourth rising edge after it, and
likewise from ``b_rx`` to ``a_tx``. The requirement is at most five.

- Pass: the bit leaves as it came.
- Extract: the slot leaves as it came, and its word is written to the slot buffer of its direction at
  address ``{superframe index, slot number}``. If the slot's CRC is bad, the word written is zero and the
  error is counted.
- Insert: the data bits and the CRC are replaced by the word read from the slot buffer at the same address
  and its CRC, both scrambled. If that superframe's valid flag is clear, zero data is sent (with a zero CRC).

Slot actions apply only while the stream's side is locked (``u_lock_a`` for downstream, ``u_lock_b`` for
upstream, or ``u_lock_a`` when we originate the upstream stream). A loss of lock stops insert and extract at
once: the rest of the superframe passes unchanged and a partly received extract slot is not written.

When ``CONTROL.b_enable`` is clear we are the last node: ``b_tx`` and ``b_tx_en`` are low, and we originate
the upstream stream. The originated stream is the one that a node below would send if it were aligned to the
A side and had nothing to add: its sync word and scrambled zero data enter framer B at the same time as the
matching bits of the downstream superframe enter framer A, and it is processed like a received stream (our
response frame and inserted slots go in). So the originated superframe leaves ``a_tx`` four cycles after the
matching downstream bit arrived on ``a_rx``.

``b_enable`` is taken on the edge on which the A bit counter wraps to 0, so framer B's source changes as bit 0
of downstream superframe s enters its first stage, and its stage-1 select one edge later. Framer B therefore
starts an originated superframe at its bit 0, and that superframe is latched to row s. The transmit enables take
``b_enable`` through three more flops, so that they change on the edge that launches downstream bit 0 of s.
Framer B acts on no slot or response frame of a stream taken up part way until the stream's next bit 16, when its
scrambler state is known. ``b_tx_en`` is ``b_enable`` as the transmit enables take it, and ``a_tx_en`` is the OR
of that and ``line_lock``, registered once more. ``a_tx`` is low whenever ``a_tx_en`` is low.

Superframe lock
---------------

Each ``superframe_lock`` follows one received stream and keeps a bit counter (0 to 1,023) that counts on
every line cycle, locked or not.

- Search: the last 16 received bits are compared with the sync word on every cycle. On a match the counter
  is loaded so that the bit just received counts as bit 15, and the state moves to check.
- Check: when the counter next reaches bit 15, a match gives lock, and a miss returns to search.
- Locked: a match at bit 15 clears the miss count. A miss increments it, and the fourth consecutive miss
  drops lock and returns to search. So lock holds through three missed sync words. Sync words at other
  positions are ignored while checking or locked.
- Lock is also dropped at once when the line clock monitor reports a gap (see resets). The lock state stays in
  reset until the monitor has seen the clock return, so the search starts again from the fourth ``a_clk`` edge
  after it returns, and a sync word that ends earlier loads the counter but starts no check.

The superframe start (bit 0) is the cycle on which the counter wraps from 1,023 to 0. The A side's counter,
its lock and its superframe start are the node's frame timing. ``line_lock`` is ``u_lock_a``'s lock.

The A superframe index is a 3-bit count of A superframe starts. The upstream superframe index is the A
superframe index latched at each upstream superframe start (bit 0 of the upstream stream as it enters framer
B). Downstream slots of superframe ``s`` and upstream slots latched at ``s`` use buffer rows ``s``.

Clock dividers
--------------

``u_divider`` holds a 10-bit divider count ``d``. The microphone clock is high while ``d[3]`` is low and the TDM
bit clock is high while ``d[1]`` is low, so ``mic_clk`` rises when ``d`` is a multiple of 16 and ``tdm_bclk``
rises when ``d`` is a multiple of 4. The TDM frame starts when ``d`` is 0. The target of ``d`` is the A bit
counter plus 512 (modulo 1,024), so a TDM frame starts at A bit 512. Every line cycle ``d`` counts up by one,
except that ``d`` holds on an edge when, after the edge before, ``d`` differs from its target, ``d[1:0]`` is 3 and
``d`` did not hold on that edge. On the edge after a sync search reload, the target is still the one that the count
would have given without the reload.
A hold lengthens one low phase of ``tdm_bclk`` (and the ``mic_clk`` phase around it) by a line period and never
makes a short pulse. Each hold closes the offset by one in five line cycles, so after a new lock the divider meets
its target within 5,115 line cycles (five frames), and it does not move while lock is held. ``d`` is reset to 0 by
a line reset. The three divided clocks are taken from divider flops through ``clock_buffer`` instances
(``u_mic_buffer``, ``u_bclk_buffer``); the generated clocks are defined on their outputs.

Slot buffers and the core side
------------------------------

``u_slot_dn`` holds downstream slots and ``u_slot_up`` upstream slots, each 8 superframes of 32 words at
address ``{superframe index, slot number}``. One slot has one action, so extracted and inserted words of a
direction share one macro without overlap. Port A is on the line clock and port B on the core clock.

The A superframe index crosses to the core in Gray code. When the core sees it change to ``a`` it runs one
frame step:

1. Extract read: for both directions it reads the 32 words of superframe ``a - 2``, and for each slot whose
   action is extract and whose channel is below 16, it takes the word as TDM output channel ``channel``.
   Where two slots feed one channel, the later one wins (downstream slots 0 to 31, then upstream 0 to 31).
   Channels that no slot fed get zero. The 16 words are pushed to the TDM transmit FIFO in channel order,
   with a group marker on the channel 0 word.
2. Insert write: for both directions it writes the 32 words of superframe ``W`` (its write index): for an
   insert slot the word of its source channel, for other slots zero. Extract slots are written only while ``W``
   is ``a + 1`` or ``a + 2``, since the line side may be extracting into older rows. Sources 0 to 15 are
   microphones 0 to 15 (the latest 48 kHz sample, left-justified, ``{sample, 8'h00}``), and sources 16 to 31
   are TDM input channels 0 to 15 (the latest received word). A source that has given nothing since the last
   core reset gives zero. After both directions are written, ``W`` steps by one.
3. Step 2 repeats until ``W`` equals ``a + 3``, so that after a core reset every superframe up to ``a + 2`` is
   written before its flag is set.

The write index ``W`` is a 3-bit Gray count that crosses to the line side. The line side keeps a valid flag
for each of the eight superframes, clears all of them while the synchronized core reset is asserted, and sets
flag ``s`` when the synchronized ``W`` steps from ``s`` to ``s + 1``. The core reads extracted words of
superframe ``s`` only when the A index is ``s + 2``; by then both directions' slots of ``s`` have been written,
because an upstream superframe latched at ``s`` ends before A superframe ``s + 2`` starts. The core writes
superframe ``s`` while the A index is ``s - 2`` in normal operation, and the line side reads it during A
superframes ``s`` and ``s + 1``. So the two ports never use one address at once in normal operation. After
a core reset the catch-up writes may hit a row that the line side is reading; that row's flag is clear at
that time, so zero is sent. The catch-up leaves the extract slots of rows up to ``a`` alone, so the words that
the line side extracts into them are kept.

The slot tables live on the line side in ``u_scheduler``. The core keeps its own copy of action and channel
for each of the 64 slots, written through a request and acknowledge handshake for each table write, and reset
by ``rst_n`` only.

Latencies, which the testbench checks:

- A word extracted from superframe ``s`` leaves on TDM in the TDM frame that starts at A bit 512 of
  superframe ``s + 2``.
- TDM input words of the TDM frame that starts at A bit 512 of superframe ``s`` are inserted in superframe
  ``s + 4`` (downstream, and upstream rows latched at ``s + 4``).
- The microphone sample computed from the TDM frame that starts at A bit 512 of superframe ``s`` (see below)
  is inserted in superframe ``s + 4``.

TDM port
--------

``tdm_bclk`` is 12.288 MHz (line clock divided by 4), 256 bit periods a frame. The chip is the TDM master:
``tdm_bclk`` and ``tdm_fsync`` are outputs. Every TDM output changes on a rising edge of ``tdm_bclk`` and is
sampled by the peer on the next rising edge; ``tdm_din`` is launched by the peer on a rising edge and sampled
by us on the next rising edge. In bit period ``k`` of a frame (0 to 255), ``tdm_fsync`` is high for ``k = 0``
only, and lane ``l`` carries bit ``31 - (k mod 32)`` of slot ``k / 32``, which is TDM channel ``8 * l + slot``.

Transmit FIFO entries are 33 bits wide, and bit 32 marks the channel 0 word of each group of 16. The port
checks the FIFO at the start of bit period 240 of the previous frame. If the head word is marked and the FIFO
holds at least 16 words, the port takes that group in bit periods 240 to 255. Otherwise it drops the head word
and sends zero for the whole frame. A take stops at a marked word before its sixteenth word, drops that word as
well and sends zero for the frame, because with a FIFO of one group the group behind a short one has lost
words to the full FIFO. Outside a take the port drops every unmarked head word, so a partial
group left by a reset on either side is discarded up to the next marked head. At each frame end the 16
received words are pushed to the receive FIFO, each with its channel number.

The two TDM FIFOs and the CIC FIFO are 16 entries deep, one group or one quarter's batch. The core pushes a
transmit group at A bit 0 and the port takes it before A bit 512, and the core drains a receive group or a CIC
batch within a few hundred core cycles, so one group is the most that waits. A push to a full FIFO is dropped.

Microphone path
---------------

Each PDM line ``n`` carries microphones ``2n`` and ``2n + 1``. The microphone drives ``2n`` after the rising
edge of ``pdm_clk`` and ``2n + 1`` after the falling edge. We capture microphone ``2n`` on the falling edge and
``2n + 1`` on the rising edge of ``mic_clk``. ``pdm_clk[j]`` drives PDM lines ``2j`` and ``2j + 1``.

Microphone period ``p`` of a TDM frame (0 to 63) starts at the ``mic_clk`` rising edge where ``d = 16 p``.
Its two bits are the one captured at the falling edge inside the period (microphone ``2n``) and the one
captured at the rising edge that ends it (microphone ``2n + 1``).

CIC decimator. For each microphone, four integrators and four combs by 16, in 17-bit wrapping arithmetic,
input 1 for a PDM one and 0 for a zero. Quarter ``q`` (0 to 3) of a TDM frame is microphone periods
``16 q`` to ``16 q + 15``, and its CIC output ``y`` is taken after the last of them. Since the result of a
fourth-order CIC by 16 with unit input lies in 0 to 65,536, the 17-bit value is exact. The sample passed on is
``x = (y - 32768) * 128`` as a signed 24-bit value. Integrators and combs start from zero at a line reset, and the first eight quarters after a line reset give
no output. The first four still lack earlier input. The next four reach back into the first TDM frame after
the reset, which starts without a ``mic_clk`` rising edge and without ``tdm_fsync`` (``d`` starts at 0 with
both clocks already high), so a pattern kept in step with the frame sync is only defined from the second
frame on. An alternating PDM pattern gives ``y = 32768``
exactly, whatever its phase, so ``x = 0``: a testbench that drives such a pattern before its test data
leaves every history as if it had been cleared. The pattern's phase still matters to the first outputs after
the test data starts, so the reference vectors assume a zero in even and a one in odd microphone periods for
at least the whole TDM frame before their frame 0, which must start at least eight quarters after a line
reset. The filter chain delays a signal by about 23 TDM frames, so the first outputs after the data starts
are small.

Half-band filter, by 2. 63 taps ``h[i]``; ``h[31]`` is exactly 1/2 and the other taps at even offsets from the
centre are zero, so 33 taps are not zero (indices 0, 2, ..., 30, 31, 32, 34, ..., 62). An output is computed for quarters 1 and 3 as
``y_hb = round(sum h[i] * x[n - i])``, where ``x[n]`` is the quarter's own sample.

Compensation filter, by 2. 64 taps ``g[i]``, computed for quarter 3 as ``y_c = round(sum g[i] * y_hb[m - i])``,
where ``y_hb[m]`` is the half-band output of quarter 3. ``y_c`` is the microphone sample of that TDM frame.

Arithmetic. Samples and coefficients are signed 24-bit; coefficients are scaled by 2\ :sup:`23`. Each
product is 48 bits and the sum is kept in 48 bits, wrapping. ``round(a)`` is
``(a + 2^22) >>> 23`` saturated to -2\ :sup:`23` to 2\ :sup:`23` - 1. The coefficient values are the tables
``HALF_BAND`` and ``COMPENSATION`` of ``model/filters.py``. The RTL holds the same values in the sequencer's
table, and a test compares the two.

Histories. ``hist0`` of a column holds the last 64 CIC samples of each of its PDM lines, and ``hist1`` the last 64
half-band outputs. A word holds the two microphones of one line (``2n`` in bits 23 to 0, ``2n + 1`` in bits 47 to
24). After every core reset, and after BIST, the sequencer clears both histories and loads the coefficient macros
(33 half-band then 64 compensation words) in all columns, then accepts CIC samples starting with the first quarter
0 whose words reach it after the load. Samples before that are discarded. The columns compute with zero history
until real samples fill it.

Schedule. Column ``c`` serves PDM lines ``c``, ``c + MAC_COLUMNS`` and so on (with two columns, column 0 has
lines 0, 2, 4 and 6). When a quarter's samples arrive they are written to ``hist0``. After quarters 1 and 3
the column runs one half-band pass a microphone (33 taps) and writes the results to ``hist1``. After quarter
3 it waits seven cycles, so that the last half-band result is in ``hist1``, and then runs one compensation pass
a microphone (64 taps). Each pass reads one history word and one coefficient a cycle. A column with eight
microphones thus uses 8 x (2 x 33 + 64) = 1,040 tap cycles a frame, plus pipeline fill and the seven idle
cycles. The testbench figure ``mac_cycles`` is the busiest column's busy cycles in one frame, and its goal is
1,152.

Pass timing. The CIC serves one microphone a line cycle in a rotation of 16 cycles. Rising edges of ``a_clk``
are counted from the one on which the line reset ends (the second after ``rst_n`` rises), and a rotation starts
on every edge whose count is a multiple of 16. A quarter ends on the edge on which ``d`` reaches a multiple of
256, so quarter 3 ends at the TDM frame start. Its words are written to the CIC FIFO in the first rotation that
starts at least seven edges after that, microphone ``m`` on the edge ``m + 3`` after the rotation start. The
sequencer takes a word on the second core clock edge after the line edge that writes it, and microphone 15's
word of quarter 1 or 3 starts the passes. From the sixth core clock edge after that line edge both columns are
busy in the same cycles:

.. list-table::
   :header-rows: 1

   * - after
     - busy
     - idle
     - busy
   * - quarter 1
     - 269 (half-band)
     -
     -
   * - quarter 3
     - 269 (half-band)
     - 2
     - 517 (compensation)

A busy period is its taps plus five cycles of pipeline, and the two idle cycles are what remains of the seven
cycles of wait. A frame thus has 1,055 busy cycles in each column. With three columns the busiest column serves
six microphones and has 795.

``mac_cycles`` counts a frame from one write of quarter 1's microphone 0 word to ``hist0`` to the next. Both
columns are idle then, between the compensation passes and the first half-band pass, so a shifted arrival moves
no busy cycle from one frame into another. The held maximum goes to the line side after every counted frame,
with its toggle, on the fifth core clock edge after the line edge that writes that word (A bit 19). After a line
reset, which clears the line side's copy, the copy returns with the first frame counted after it.

This corrects the plan's 128 taps a microphone: a half-band filter has an odd number of taps that are not zero
(here 33), and we compute the centre tap as an ordinary product rather than adding a special path.

MAC column pipeline: address, SRAM read, read-data register, two multiplier stages ending in registered sum and
carry rows, and a one-cycle accumulate (a 3:2 row folds sum and carry into the accumulator, and a 48-bit prefix
adder completes it), then round and saturate. A multiplier that completed its own final add missed the period
at the slow corner, so the final add is shared with the accumulate.

Resets
------

``rst_n`` resets both domains: it is asserted asynchronously and released through a synchronizer in each
domain. Each domain also has a reset of its own.

.. list-table::
   :header-rows: 1

   * - event
     - what happens
   * - line clock gap: the core sees no ``a_clk`` edge for 8 core cycles
     - both locks are dropped at once, so insert and extract stop; the bit counters keep running when the
       clock returns, and lock is searched for again
   * - line reset: no ``a_clk`` edge for 64 core cycles
     - asserted at once, released on the line clock when it returns; pass-through stops, ``b_tx``,
       ``b_tx_en``, ``a_tx`` and ``a_tx_en`` are low, the slot tables, node address and ``CONTROL`` are kept,
       lock is lost, the CIC restarts from zero
   * - core reset: a core reset command, for 16 core cycles
     - decimation and TDM data stop and restart cleanly; pass-through and the extract and insert of other
       slots go on; inserted slots carry zero until new data is written

Registers that cross domains (the A index, the write index and the FIFO pointers) are reset by ``rst_n`` only,
so a domain reset never moves a Gray code. After a core reset the core discards the CIC and TDM receive FIFOs
until its next frame step, and sends nothing to the TDM transmit FIFO until then; the TDM port sends zero
while the FIFO holds fewer than 16 words. No port accepts a transfer while the logic behind it is in reset. In
test mode the synchronizers are bypassed and ``rst_n`` drives every reset directly.

Memory BIST
-----------

``bist_en`` is asynchronous and is taken through a two-flop synchronizer in each domain (``u_bist_en_core_sync``,
``u_bist_en_line_sync``). When it is high after reset, ``u_mbist_core`` runs March C- with solid backgrounds
(``{w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}``) through the BIST port of each column macro and port B
of both slot buffers, with port A idle. It then hands a synchronized done to ``u_mbist_line``, which runs the same
test through port A of both slot buffers with port B idle, apart from the core's first reads when ``bist_en``
falls during that run (Port A hold). ``bist_done`` rises when both are done, and ``bist_fail`` is high if any read
differed. Both hold until reset, and BIST runs again only after a reset. If ``bist_en`` falls during a run and
rises again, the run starts over. When ``bist_en`` falls, the sequencer clears the histories and reloads the
coefficients, as after a core reset.

In release 1.1 the line side holds off its functional accesses to port A while ``bist_en`` is high, so extract
and insert slots can be assigned at any time during BIST. Release 1.0 has no such hold, and its port A is idle
during the core side's run only while every slot is pass.

Each macro port has a local BIST stage (``mbist_port``, ``u_bist`` in the single-port wrappers and
``u_bist_a``, ``u_bist_b`` in ``sram_2p_256x32``). It registers the controller's commands and drives the
macro's BIST pins from those registers, compares the read data with the expected value in groups of 4 bits,
and returns one registered mismatch flag to its controller, which ORs the flags into ``fail``. The macro's BIST
enable is registered in the stage from the controller's start, so it falls one edge after start falls and the
functional side may use the macro from the second edge. The core controller has 8 ports, the line controller 2.

.. list-table:: BIST pipeline, in edges of the port's clock
   :header-rows: 1

   * - edge
     - register
   * - 0
     - controller's command (``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_address``, ``bist_value``)
   * - 1
     - port's command, on the macro's BIST pins
   * - 2
     - macro samples the read
   * - 3
     - port's 4-bit group flags
   * - 4
     - port's mismatch flag
   * - 5
     - controller's ``fail``

The controller waits 5 cycles after the last read before it raises ``done``, so ``fail`` is settled when
``done`` rises. We moved the compare beside the macros after run 15, where the compare registers sat in the
controller and the read data crossed about 1.2 mm of the core after 5.48 ns of macro read at the slow corner,
missing setup by 1.084 ns on 6 endpoints. The command registers also end each BIST command bus on one register
a macro, where the bus had driven the BIST pins of all eight macros (4 pins over the slew limit in run 15).

Port A hold (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

The hold is ``port_a_hold``, the OR of ``bist_en_line`` (the output of the line side's ``bist_en``
synchronizer) and ``port_a_idle``, a ``line_clk`` flop that takes ``bist_en_line`` one edge later and is reset
by ``line_por_n``. It enters ``u_line_port`` as ``bist_hold``, so it rises with ``bist_en_line`` and falls one
edge after it. While it is high the port A enables of ``u_slot_dn`` and ``u_slot_up`` stay low, the row flag
that an insert read picks up is forced low, and every insert valid flag is cleared on each cycle. The framers,
the superframe indices and the line controller are not changed.

The core controller's start is the AND of ``bist_en_core`` and ``port_a_idle_core``, which is ``port_a_idle``
passed through a two-flop ``synchronizer`` (``u_bist_hold_sync``, on ``core_clk`` and ``core_por_n``).
``port_a_idle`` rises on the edge on which the line port performs its last functional access, so the March test
on port B and on the column macros waits until port A has finished, however late that edge comes. The core side
starts three ``line_clk`` edges plus two ``core_clk`` edges after ``bist_en`` rises, where release 1.0 starts
two ``core_clk`` edges after it. When ``bist_en`` falls, the core run and the core's frame steps still stop on
``bist_en_core`` alone. BIST now needs ``a_clk`` to start as well as to finish, and if ``a_clk`` is stopped when
``bist_en`` rises, the core side waits for it.

In the table, H0 is the ``line_clk`` edge on which ``bist_en_line`` rises, which is the second edge that
samples ``bist_en`` high, and F0 is the edge on which it falls, the second edge that samples it low. H1 is the
next ``line_clk`` edge after H0, and F1 to F3 are the next three after F0.

.. list-table:: Port A hold, in rising edges of the clock named
   :header-rows: 1

   * - edge
     - event
   * - H0
     - the last framer request that reaches port A is registered by the line port
   * - H1
     - the macro performs that last functional access and ``port_a_idle`` rises; the first held request is
       registered, which enables nothing and returns a zero insert word
   * - second ``core_clk`` edge after H1
     - ``port_a_idle_core`` rises, and with it the core controller's start
   * - third ``core_clk`` edge after H1
     - the B BIST enable (``port_enable``) of both slot buffers and the column macros rises
   * - sixth ``core_clk`` edge after H1
     - the first March write is performed on port B
   * - F1
     - the A BIST enable falls, if the line side was running; ``port_a_idle`` falls, which ends the hold
   * - F2
     - the first request that goes through again is registered
   * - F3
     - the first functional access is performed on port A

Every access is decided once, at the line port's pin register, so none is cut in half. The margin at the start
is counted from the line edge that performs the last port A access, not from a nominal line period. The first
March access on port B comes at least five core periods (37.6 ns) after H1 for any ``a_clk`` period between H0
and H1. When ``bist_en`` falls, ``bist_en_core`` falls within two ``core_clk`` edges and the B BIST enable one
edge later, so the last March access on port B is at most 22.6 ns after the fall (30 ns with a metastable first
stage). F3 is at least four line periods (81.4 ns) after the fall. If ``bist_en`` rises again when the core side
is done and the line side is not, the line controller's start rises on H0, its A BIST enable after H1 and its
first March access on H4, so the functional access on H1 still uses the functional pins. These margins are
worked from the clock periods and the register stages. No gate simulation or timing run has measured them.

A low pulse on ``bist_en`` that only the line side sees lowers ``bist_en_line`` for one line period and
``port_a_idle`` for the next, so the hold stays high and port A is not released. The core sees the low period of
``port_a_idle`` through ``u_bist_hold_sync``, stops its run 3 to 4 core cycles after F1 and starts it over. The
hold is stretched by ``port_a_idle`` because of this case. Without the stretch the line port would perform a
functional access on F2 while the core run, which sees the pulse one line edge later than ``bist_en_line``,
is still issuing March operations.

When ``bist_en`` falls during the line side's run, port B is not idle until port A's March has ended. The core
resumes its frame steps on ``bist_en_core``, and its first extract read on port B can be performed on the
seventh ``core_clk`` edge after the fall, at least 45.1 ns after it. The line side's last March operation on port
A is performed on F1, at most 61.0 ns after the fall (81.4 ns if the first stage of the line side's synchronizer
goes metastable). Port B reads can therefore come up to 15.9 ns before the end of port A's March, which allows at
most three reads (36.3 ns and five reads in the metastable case). The core's first port B write comes at least
23 core periods (172.9 ns) after the fall, when the March has ended. A read does not disturb the March, so
``bist_fail`` is not affected. The reads are of row ``a_index - 2``, which holds what BIST left, and a read that
meets a March write of the same word sends an undefined word to a TDM channel that must not be checked (Slots
during and after BIST). Release 1.0 behaves the same.

Slots during and after BIST (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During the hold every inserted slot of both directions carries zero with a correct slot CRC, from the first
slot whose read is registered on H1 to the last whose read is registered on F1. The held read still moves
through the word-valid pipeline with its row flag low, so the framer takes a zero word as usual. Extract slot
words whose write is registered during the hold are dropped. Pass-through, extract tracking, the response frame
and the superframe indices go on as normal. The core reads no row and does not step its write index while
``bist_en_core`` is high.

After ``bist_en`` falls, let m be the A superframe in which the hold ends and n the first superframe on which
the core steps after ``bist_en_core`` falls: m + 1, or m when ``bist_en`` falls within three line cycles of the
start of superframe m.

- Inserted slots. Every valid flag is clear when the hold ends, and a slot carries zero until the core has
  rewritten its row. At step n the core writes every row from its write index, which was frozen through BIST, up
  to row n + 2, and it sets each flag only once the whole row is written. That includes row n - 1, while an
  upstream superframe latched at n - 1 can still be being sent, so its later slots can carry whole source words.
  Extract slots are written only in rows n + 1 and n + 2.
  From superframe n + 3 on every inserted slot carries core data by the usual rules (Slot buffers and the core
  side). In superframes n - 1 to n + 2 a slot carries zero or a whole word of its own source, never a March
  pattern or a word read from the buffer before BIST. The core keeps its source words through BIST, so that word
  can be the last one it took before BIST, for a TDM source normally the word of the TDM frame received when
  ``bist_en`` rose. This differs from a core reset, which clears the source words, so that those slots carry zero.
- Extract slots. The first row that the line side writes completely after the hold is m + 1, and the core
  reads it at its step m + 3. Rows that the core reads at earlier steps hold what BIST left, apart from the
  words of row m that arrive after the hold. That is all zero after a complete run, because March C- ends with
  every word 0 on both ports. After a run cut short it is a solid March background, or the words from before
  BIST if the March never started. The TDM channels fed from those rows must not be checked.

The catch-up writes of step n can meet a line side read of the same row in the same superframe, so a port A
read can meet a port B write of the same word. That read is discarded because its row flag is still clear,
and zero is sent. We have not checked the macro's behaviour on such a same-address collision against its
datasheet. Release 1.0 does the same after BIST and after a core reset.

Resets and a stopped ``a_clk`` during BIST (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bist_en_line``, ``port_a_idle`` and ``u_bist_hold_sync`` are reset by the power-on resets (``line_por_n``,
``core_por_n``) alone, so a domain reset leaves the hold in place.

.. list-table::
   :header-rows: 1

   * - event during BIST
     - what happens
   * - line clock gap (no ``a_clk`` edge for 8 core cycles)
     - lock drops, which stops the framers' requests; the hold and the core side's run go on
   * - line reset (64 core cycles without ``a_clk``)
     - the hold stays high while the clock is stopped and the core side's run goes on undisturbed; the pin
       registers are in reset, so port A is idle; when ``a_clk`` returns the line side runs again once the
       core side's done has passed its synchronizer, as in release 1.0
   * - ``bist_en`` falls while ``a_clk`` is stopped
     - the core side stops on the third ``core_clk`` edge after the fall, as in normal operation; the hold ends
       on the third ``a_clk`` edge after the clock returns, and the line side makes no request until it has lock
       again
   * - core reset command
     - the core controller starts over as soon as the core reset ends, because ``port_a_idle_core`` stays
       high; the line side stays held, loses the core side's done, stops if it was running and runs again
       after the core side finishes; a line side that had finished keeps ``bist_done`` high, as in release 1.0
   * - ``rst_n``
     - everything is reset and both synchronizers start again from zero

Test
----

Full scan with eight chains, stitched after placement. Every scan enable is wired to the ``scan_en`` pad
(``flow/check_floorplan.tcl`` traces each one), so in ``func`` and ``bist``, where ``scan_en`` is held low, no
scan input passes data. Where a chain passes from one clock tree to another it goes through a lockup
latch, which feeds scan inputs alone (the same check traces that too). The constraints of those modes
therefore cut the path into each lockup latch, bound the paths out of it like crossings without hold checks,
and bound the chain heads from ``pdm_data`` by half a microphone clock period; links inside one tree are timed
as they are. Only ``shift`` times every link in full. Chain ``i`` enters on ``pdm_data[i]`` and leaves on
``a_tx``, ``a_tx_en``, ``b_tx``, ``b_tx_en``, ``tdm_dout[0]``, ``tdm_dout[1]``, ``tdm_fsync`` and ``line_lock``
(chains 0 to 7) through ``test_mux`` cells in the RTL that select the chain output while ``test_mode`` is
high. In test mode every clock tree is fed from ``core_clk`` through ``clock_mux`` cells, including the divided
and inverted clocks. Clock gates have their test enable on ``scan_en``.

Release 1.1's ECO left three flops off the chains (``port_a_idle`` and the two stages of ``u_bist_hold_sync``).
Release 1.2 is stitched from synthesis, and every flop is on a chain.

Size and floorplan
------------------

The first synthesis at full size (run 01, ABC's area script) gave 46,779 logic cells and 8,870 buffers,
878,685 um2 of standard cells, with 9,717 flip-flops. With the speed script that timing needs (run 03) it gives
35,180 logic cells and 4,305 buffers, 858,866 um2, and the placed chip holds 49,227 cells. That is above the
planned 32,000 cells, and a third column would add about 5,200 more, so ``MAC_COLUMNS`` is 2 and the planned
size is corrected to about 35,000 logic cells and 50,000 placed cells. Scan adds
about 16 um2 a flip-flop (``sg13g2_sdfrbp_1`` against ``sg13g2_dfrbp_1``), and the clock trees, hold buffers
and repair add about 15%, so we plan for about 1.19 mm2 of placed cells (an estimate until the first routed
run).

The RTL is frozen at commit ``b4207be``. A later change to ``rtl/`` needs a reason from a report, a review
or a failing test, and is recorded in ``runs/``.

The outline follows from 52% utilization of the area that macros, halos and the keep-out leave. It was set
at RTL freeze from the first routed chip (run 05), whose placed cells, with clock trees, hold buffers and
repair but without fill, cover 1,192,335 um2:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - two slot buffers, 702.83 x 136.97 um, with 20 um halos
     - 248,100 um2
   * - four history macros, 596.48 x 118.78 um, and two coefficient macros, 416.64 x 118.78 um, with halos
     - 536,500 um2
   * - keep-out, 300 x 300 um
     - 90,000 um2
   * - placed cells at 52%, 1,192,335 um2 / 0.52
     - 2,293,000 um2
   * - core
     - 3,167,600 um2, a square of 1,780 um

Halos that fall outside the core or meet across a channel are counted once, as the floorplan places the
macros (``flow/core_size.py``). The core is snapped to whole sites and rows, 1,779.84 x 1,776.60 um. The die
adds the pad ring (seal ring offset and bond pad 140 um, pad cell 180 um) and a 60 um channel for the core
ring on each side, so it is 2,541 x 2,541 um, 6,456,681 um2.

The floorplan follows the data flow: PDM lines enter on the south edge, the CIC sits in the south band next to
its pads and feeds the columns just north of it; the columns send samples north to the slot band; the A line
enters on the west and the B line leaves on the east.

- Keep-out: the 300 um square at the core's southeast corner holds no cells, no signal wires and no grid
  straps.
- Column band, flush with the east core edge, north of the keep-out: each column has ``hist0`` and ``coef`` in
  its top row with pins facing down, ``hist1`` in its bottom row with pins facing up, and a 250 um band between
  the rows that holds the whole column (about 104,000 um2 of cells in 210 um of rows, 221,000 um2). Column 0
  sits above column 1, 40 um apart. With a 100 um band the multipliers were placed beyond the macro rows,
  and their nets detoured around the macros (run 06).
- Slot band, north centre: ``u_slot_dn`` flush with the north edge with pins facing down, ``u_slot_up`` below
  it with pins facing up, and a 100 um band between them for both ports' pin registers.
- Framer A and the scheduler west of the slot band, framer B in the northeast corner next to the B pads, TDM,
  clock entry and test control in the northwest corner next to the north pads.
- Halos are 20 um, channels between macros at least 40 um, and soft blockages keep logic out of channel
  mouths.

Pad ring
--------

The ring holds 64 pads of the IHP I/O library, 16 on each side. Inputs are ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. The core supply enters only at three VDD and three VSS pads on each of the west and
east sides, and the I/O supply has pads on every side.

- West: the A line, with ``a_clk`` between a VDD and a VSS pad at mid height. The slot at the north end holds
  I/O supply, because a core supply pad there would reach past the core ring and get no joint (run 05).
- East: I/O supply in front of the keep-out, the core supply pads facing the MAC columns, and the B line at
  the north end beside framer B, with ``b_clk`` between two I/O supply pads.
- South: the microphone pads west of the keep-out, each ``pdm_clk`` beside its two data lines, and two I/O
  supply pads in front of the keep-out, so that no pad wire crosses it.
- North: TDM, clocks, reset, test and BIST, with ``core_clk`` between the two north I/O supply pads.

The north, east and west pads are spread at a pitch of 118.8 um, a sixteenth of the row between the corner
cells. On the south side the first fourteen pads are spread at 108.6 um over the row up to 20 um short of
the keep-out, and the last two are 110 um apart in front of it. Corner cells (``sg13g2_Corner``) and I/O
fillers close the ring and are not pads. A 70 x 70 um bond pad sits just outside the outer edge of every pad
cell.

The order is that of the side lists in the ring script (``flow/pad_ring.tcl``), from which the pads are
placed. It runs from the west end of the north and south sides and from the south end of the east and west
sides. The floorplan check holds every placed pad to its side and its place in those lists, in CI on the
clock tree database and at sign-off on the final one. The table below is written from the pad list
(``doc/pad_list.csv``, which adds instance names and the centres of each pad cell and its bond pad), and
``make pad-list`` writes that list from the final database.

.. BEGIN PAD TABLE (written by flow/pad_list.py --table from doc/pad_list.csv)

=====  =====  ===============  =========  =======================  ===========
side   order  signal           direction  pad cell                 kind
=====  =====  ===============  =========  =======================  ===========
north  1      ``tdm_din[0]``   input      ``sg13g2_IOPadIn``       signal
north  2      ``tdm_din[1]``   input      ``sg13g2_IOPadIn``       signal
north  3      ``tdm_dout[0]``  output     ``sg13g2_IOPadOut16mA``  signal
north  4      ``tdm_dout[1]``  output     ``sg13g2_IOPadOut16mA``  signal
north  5      ``tdm_fsync``    output     ``sg13g2_IOPadOut16mA``  signal
north  6      ``tdm_bclk``     output     ``sg13g2_IOPadOut16mA``  signal
north  7      ``test_mode``    input      ``sg13g2_IOPadIn``       signal
north  8      IOVDD            supply     ``sg13g2_IOPadIOVdd``    I/O supply
north  9      ``core_clk``     input      ``sg13g2_IOPadIn``       signal
north  10     IOVSS            supply     ``sg13g2_IOPadIOVss``    I/O supply
north  11     ``scan_en``      input      ``sg13g2_IOPadIn``       signal
north  12     ``rst_n``        input      ``sg13g2_IOPadIn``       signal
north  13     ``bist_en``      input      ``sg13g2_IOPadIn``       signal
north  14     ``bist_done``    output     ``sg13g2_IOPadOut16mA``  signal
north  15     ``bist_fail``    output     ``sg13g2_IOPadOut16mA``  signal
north  16     ``line_lock``    output     ``sg13g2_IOPadOut16mA``  signal
east   1      IOVSS            supply     ``sg13g2_IOPadIOVss``    I/O supply
east   2      IOVDD            supply     ``sg13g2_IOPadIOVdd``    I/O supply
east   3      IOVSS            supply     ``sg13g2_IOPadIOVss``    I/O supply
east   4      IOVDD            supply     ``sg13g2_IOPadIOVdd``    I/O supply
east   5      VDD              supply     ``sg13g2_IOPadVdd``      core supply
east   6      VSS              supply     ``sg13g2_IOPadVss``      core supply
east   7      VDD              supply     ``sg13g2_IOPadVdd``      core supply
east   8      VSS              supply     ``sg13g2_IOPadVss``      core supply
east   9      VDD              supply     ``sg13g2_IOPadVdd``      core supply
east   10     VSS              supply     ``sg13g2_IOPadVss``      core supply
east   11     ``b_rx``         input      ``sg13g2_IOPadIn``       signal
east   12     IOVSS            supply     ``sg13g2_IOPadIOVss``    I/O supply
east   13     ``b_clk``        output     ``sg13g2_IOPadOut16mA``  signal
east   14     IOVDD            supply     ``sg13g2_IOPadIOVdd``    I/O supply
east   15     ``b_tx``         output     ``sg13g2_IOPadOut16mA``  signal
east   16     ``b_tx_en``      output     ``sg13g2_IOPadOut16mA``  signal
south  1      ``pdm_data[0]``  input      ``sg13g2_IOPadIn``       signal
south  2      ``pdm_data[1]``  input      ``sg13g2_IOPadIn``       signal
south  3      ``pdm_clk[0]``   output     ``sg13g2_IOPadOut16mA``  signal
south  4      ``pdm_data[2]``  input      ``sg13g2_IOPadIn``       signal
south  5      ``pdm_data[3]``  input      ``sg13g2_IOPadIn``       signal
south  6      ``pdm_clk[1]``   output     ``sg13g2_IOPadOut16mA``  signal
south  7      IOVDD            supply     ``sg13g2_IOPadIOVdd``    I/O supply
south  8      IOVSS            supply     ``sg13g2_IOPadIOVss``    I/O supply
south  9      ``pdm_data[4]``  input      ``sg13g2_IOPadIn``       signal
south  10     ``pdm_data[5]``  input      ``sg13g2_IOPadIn``       signal
south  11     ``pdm_clk[2]``   output     ``sg13g2_IOPadOut16mA``  signal
south  12     ``pdm_data[6]``  input      ``sg13g2_IOPadIn``       signal
south  13     ``pdm_data[7]``  input      ``sg13g2_IOPadIn``       signal
south  14     ``pdm_clk[3]``   output     ``sg13g2_IOPadOut16mA``  signal
south  15     IOVDD            supply     ``sg13g2_IOPadIOVdd``    I/O supply
south  16     IOVSS            supply     ``sg13g2_IOPadIOVss``    I/O supply
west   1      VSS              supply     ``sg13g2_IOPadVss``      core supply
west   2      VDD              supply     ``sg13g2_IOPadVdd``      core supply
west   3      IOVSS            supply     ``sg13g2_IOPadIOVss``    I/O supply
west   4      ``a_tx_en``      output     ``sg13g2_IOPadOut16mA``  signal
west   5      ``a_tx``         output     ``sg13g2_IOPadOut16mA``  signal
west   6      IOVDD            supply     ``sg13g2_IOPadIOVdd``    I/O supply
west   7      VDD              supply     ``sg13g2_IOPadVdd``      core supply
west   8      ``a_clk``        input      ``sg13g2_IOPadIn``       signal
west   9      VSS              supply     ``sg13g2_IOPadVss``      core supply
west   10     IOVSS            supply     ``sg13g2_IOPadIOVss``    I/O supply
west   11     ``a_rx``         input      ``sg13g2_IOPadIn``       signal
west   12     IOVDD            supply     ``sg13g2_IOPadIOVdd``    I/O supply
west   13     VDD              supply     ``sg13g2_IOPadVdd``      core supply
west   14     VSS              supply     ``sg13g2_IOPadVss``      core supply
west   15     IOVSS            supply     ``sg13g2_IOPadIOVss``    I/O supply
west   16     IOVDD            supply     ``sg13g2_IOPadIOVdd``    I/O supply
=====  =====  ===============  =========  =======================  ===========

.. END PAD TABLE

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - ``core_clk``
     - pad ``core_clk``
     - 7.5188 ns
     - MAC columns, sequencer, slot core engine, core ports of the slot buffers, core BIST
   * - ``line_clk``
     - pad ``a_clk``
     - 20.3451 ns
     - framers, locks, divider, scheduler, line port, CIC, line BIST
   * - ``tdm_bclk``
     - ``u_divider/u_bclk_buffer``
     - 81.3802 ns
     - TDM port and the TDM sides of its FIFOs
   * - ``mic_clk``
     - ``u_divider/u_mic_buffer``
     - 325.5208 ns
     - PDM capture flops, half of them on the falling edge
   * - ``scan_clk``
     - pad ``core_clk``, test mode
     - 50 ns
     - every flop, through the test clock muxes

The forwarded clocks are ``b_clk_out`` (pad ``b_clk``), ``tdm_bclk_out`` (pad ``tdm_bclk``) and
``pdm_clk_out0`` to ``pdm_clk_out3`` (pads ``pdm_clk``). ``core_clk`` and the line family are asynchronous, and
every crossing is one of: a two-flop synchronizer, an asynchronous FIFO with Gray pointers, the Gray-coded
superframe indices, or the slot table handshake. The constraints bound each crossing with a maximum delay of
one core period that ignores clock latency, and cut its hold check. Setup uncertainty is 3% of each period,
hold uncertainty 50 ps, and the derate is 5% early and late.

Clock gating (release 1.2)
--------------------------

Release 1.2 holds every register group of eight or more flops that loads through one enable behind a clock
gate (``clock_gate``, an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``), in place of an enable
multiplexer on a running clock, except two groups on the line clock that load on one edge in 16
(``u_pdm_capture.pdm_bits`` and the CIC's request group, 35 flops). The gate's enable is exactly the old load
condition, computed in the group's own clock domain from that domain's registers or synchronizer outputs.
Asynchronous resets act as before; a synchronous clear is part of the enable. Groups that load on most edges
(the framers' insert shift register, the MAC datapath, the CIC's control) stay on the free clock. In
``shift``, ``scan_en`` opens every gate, so the chains shift as before; in capture and in ``bist`` the gates
follow their enables.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - gated flops
     - enable, and share of its clock's edges in the workload
   * - ``cic_decimator``
     - 32
     - 2,176
     - a microphone's integrators in its own slot of a sweep (1/16 of line edges); its comb delays when its comb
       runs at a quarter end (1/256)
   * - ``async_fifo`` (three)
     - 48
     - 1,472
     - one gate an entry, on an accepted write to that entry (at most 1/16 of write edges an entry)
   * - ``slot_core_engine``
     - 20
     - 1,408
     - one gate a microphone sample (once a frame), the TDM input words (16 reads a frame), the slot table copy
       (table writes only), the transmit word of each slot buffer (a push whose word that buffer holds, at
       most 16 a frame)
   * - ``slot_scheduler``
     - 11
     - 757
     - the slot tables (table writes only), the active slot lists (once a superframe), format, node and response
       registers
   * - ``line_framer`` (two)
     - 13
     - 383
     - slot step, insert address and word, extract shift (data bits of extract slots), extracted word, frame
       CRC and control frame (bits 16 to 79), response shift (B)
   * - ``tdm_port``
     - 24
     - 1,024
     - one gate a transmit word and one a receive slot of both lanes (1/256 of ``tdm_bclk`` edges each)
   * - ``slot_line_port``
     - 5
     - 88
     - extract data and addresses, insert addresses, the row valid flags
   * - ``decimation_sequencer``
     - 7
     - 124
     - CIC word, step, sample output, busy counters, frame peak, ``mac_cycles``
   * - ``mbist_controller`` and ``mbist_port`` (two and ten)
     - 12
     - 324
     - ``active`` of each controller: ``start``, and five edges after it falls for the ports' enable drop and
       compare pipeline (never in ``func``)

The CIC keeps each microphone's integrators and comb delays in place and reads them through a 16:1
multiplexer on the microphone's number, instead of rotating rings that moved all 2,176 flops on every line
edge. Its outputs are the same on every cycle as those of the ring version. The shared write data into the
gated flops is held at zero away from the microphones that can load it, because an idle gated flop rests with
its clock low and its master latch open, so a change at its input still costs power.

Each gate's enable must arrive before the gate's clock rises, and the gate's clock arrives earlier than its
flops' clock by the tree below it. The clock-gating setup and hold checks of the gate cell's Liberty time this
in every mode and corner. Macro enables need no change: ``MEN`` is raised only with a read or a write, and the
macros' Liberty charges clock energy only then.

Power and electromigration budgets
----------------------------------

The architecture's first estimate of peak power was 25 to 40 mW at the typical corner, which gave 42 mA a
rail and 14 mA a pad connection at 1.25 times a 40 mW peak. The current budget at the end of this section
replaces that estimate. It is derived from the power that run 36, release 1.3's first layout, measured in the
peak window; release 1.3's present layout, run 48, takes 57.73 mW there with the same drop and current density
(record of run 48, IR drop and current density).

The workload's peak window, between the testbench figures ``peak_start_ns`` and ``peak_end_ns``, opens at the
first TDM frame start three superframes after the last slot table write, when every slot of both directions is
in use, and closes when the 40-frame microphone stream ends. It covers four whole TDM frames. Sign-off takes the
power over the first busy period of the columns in that window alone, between the figures ``burst_start_ns``
and ``burst_end_ns`` (the 788 cycles after quarter 3 in the pass timing above, about 5.9 us). Static IR drop and
current density must be taken at the peak current, and the supply grid settles within nanoseconds, far sooner
than the burst ends, so an average over whole frames would understate both. On run 14's final database with its
supplies connected (trial t14), the four frames average 66.5 mW and the busy period 91.9 mW, and at the busy
period its worst supply wire carried 1.068 times the derated limit: two VDD followpin segments 7 um east of
the via stack of a TopMetal1 strap, where the rail collects the current of the cells up to half the 75.6 um
strap pitch away. TopMetal1 therefore runs at 50.4 um over the logic. On run 36 the busy period takes 57.72 mW,
the drop is 0.28% on VDD and 0.27% on VSS, and the worst supply wire carries 0.810 times the derated limit, a
VSS followpin at (1,872, 1,372) um (record of run 36, IR drop and current density).

- Static IR drop: under 2% per rail at 1.25 times peak power. A static drop is linear in current, so sign-off
  holds the workload's drop to 1.6% (19 mV a rail).
- Current density: the LEF DC limit is halved for a 125 C junction over a 15-year life and then taken at 70%,
  so every supply wire and via may carry 0.35 times its LEF figure at 1.25 times peak current: Metal1
  0.35 mA/um, Metal2 to Metal5 0.70 mA/um, Via1 to Via4 0.14 mA a cut, TopVia1 0.49 mA a cut, TopMetal1
  5.25 mA/um, TopVia2 3.5 mA a cut and TopMetal2 5.6 mA/um.

Current budget at 1.25 times the peak window of run 36:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - basis
   * - power in the peak window
     - 57.72 mW
     - sign-off's power at ``typ_1p20V_25C``, mode ``func``
   * - core power a rail
     - 50.2 mW
     - the same, less the pads' own 7.47 mW
   * - current a rail
     - 41.8 mA, 52.3 mA at 1.25 times
     - sum over the rail's six feed points at 1.20 V
   * - busiest pad (``u_pad_vss_e0``)
     - 22.9% of its rail, 12.01 mA at 1.25 times
     - its feed point's current
   * - TopMetal2 width for that current
     - 2.14 um
     - 12.01 mA at 5.6 mA/um
   * - TopVia2 cuts for that current
     - 4
     - 3.4 cuts at 3.5 mA a cut, rounded up
   * - narrowest joint drawn
     - 9.00 um, 20 cuts on the ring
     - every VDD pad's own joint (the VSS pads' are 13.33 um with 30 cuts)
   * - margin of the narrowest joint
     - 4.2 times in TopMetal2, 5.8 times in TopVia2
     - 50.4 mA and 70 mA against 12.01 mA

A joint is budgeted for the whole current of the busiest pad, because the split between a pad's own joint and
the pad ring's rail depends on where the feed points lie. The busiest joint carries less, 6.36 mA at 1.25 times
(``u_pad_vdd_e0``), which puts its TopMetal2 at 0.126 of the derated limit and its cuts at 0.091. The first
estimate let an east pad take twice its even share of the rail, and the busiest pad takes 1.37 times it. The
supply check fails on any core supply pad whose own joint is narrower than 9 um or has fewer than 20 TopVia2
cuts on the ring, so the margin holds for every pad's own joint. The VDD joint at ``u_pad_vss_w0`` is the one
joint without cuts. It meets the ring's 10 um TopMetal2 side at the southwest corner and carries 2.9 mA into it
at 1.25 times.

Release 1.0's layout (run 21) took 93.73 mW in the same window, with the busiest pad at 17.86 mA at 1.25 times,
and the joints drawn for it stay.

The power, and with it every current in the table, rests on the typical corner (``typ_1p20V_25C``) and the
bench's workload in the peak window. It was not measured at the slow or fast corner. The derated limits and the
drawn widths and cuts do not depend on a corner.
