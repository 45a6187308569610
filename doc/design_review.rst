Design review
=============

The plan was reviewed twice by readers who had no part in it, working concrete cases against the kit's LEF and
Liberty files, and the BIST change after RTL freeze once more in the same way. Each row gives the failing case,
its severity, the fix, and the test or run that shows the fix holds, or says that none does and why.

Bench runs are named by their plusargs (``test=workload`` and so on). Every bench run is part of sign-off's
bench on RTL, in CI and in ``make signoff``, and of its gate simulation, which repeats it on the synthesized and
the final netlist from four starting states (run 16: 24 of 24; run 21, the closing run: 24 of 24). The rows
below do not repeat that. Timing figures are run 16's sign-off at the slow corner on extracted parasitics unless
a row says otherwise. Run 21 passed every sign-off check but the ``routing:top_layer`` tool row, with setup met
by 0.222 ns and hold by 0.079 ns in every mode (its record in ``runs/``), so every path that a row names meets
timing there.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A column's top row is 596.48 + 40 + 416.64 = 1,053 um wide, more than the 1,030 um band first drawn, so
       ``coef`` stood 23 um outside the core. The slot band was too small for a 702.83 um macro.
     - high
     - Bands sized from the LEFs: columns from x = 497 to 1,550, slot band 743 x 394 um with halos, core near
       1,550 um. Superseded in its figures: the outline was set at RTL freeze to a 1,780 um core, and the column
       bands were widened to 250 um (R2; specification, Size and floorplan).
     - the placement gate (``flow/check_place.tcl``: every macro fixed, inside the core, on the grid and clear of
       the others, and ``check_placement``) at every ``make place``, so in CI; ``flow/check_floorplan.tcl``
       (macro orientation and facing, keep-out, utilization) in CI on the clock tree database and in
       ``make signoff`` on the final one; run 16: sign-off's placement and macros checks pass
   * - R2
     - The 100 um bands between macro rows leave 60 um of rows after halos. A whole column there would need
       about 95,000 um2 against 61,800.
     - high
     - The bands hold only pin registers and hold buffers. Multiplier and accumulator sit beside ``hist1``,
       the slot engines at the ends of the slot band. The placer did not follow that: in run 06 both
       multipliers lay beyond the macro rows, and 124 paths failed setup on detoured nets. The column bands
       are now 250 um, which holds the whole column.
     - run 06 failed it (both multipliers outside their macro rows, setup -2.42 ns on 124 endpoints); runs 07
       and 08 with 250 um bands (run 08: -1.09 ns, 24 of its 38 misses still in the multipliers); run 16: every
       column path meets setup (worst +0.18 ns). No check holds a column's cells inside its band, so only timing
       covers it
   * - R3
     - A multiplier stage that ends in its own 48-bit add takes about 8.5 ns with OCV at the slow corner,
       against 7.29 ns.
     - high
     - The multiplier ends in registered sum and carry rows; the accumulate is a 3:2 row and a 48-bit prefix
       adder in one cycle.
     - run 16: the multiplier's registers meet setup by +0.19 ns or more (its sum and carry rows by +3.8 ns) and
       the accumulate by +0.38 ns; the chip's 16 setup misses are all in the TDM transmit FIFO
   * - R4
     - Both BIST controllers started together on the two ports of one two-port macro; the line side read a one
       that the core side wrote and failed a good macro.
     - high
     - The core port is tested first with port A idle, then the line port with port B idle; ``bist_done``
       waits for both.
     - ``test=bist`` (good macros: ``bist_fail`` low when ``bist_done`` rises) and the good-macro run of
       ``tests/bist_fault.sh`` in CI. In release 1.0 port A is idle during the core side only while every slot
       is pass, as in these runs (interface, Where requests meet), and release 1.1 holds it off (D1). The BIST
       change after freeze kept this order
   * - R5
     - A reset of one domain cleared its Gray index or FIFO pointer, so several bits changed at once and the
       other side read words that never came.
     - high
     - Crossing registers are reset by ``rst_n`` only; the side that was reset discards until its next
       superframe boundary.
     - ``test=line_reset`` (``a_clk`` stopped for 40 line periods at A bit 500, then a read in the first control
       frame that finds lock) and ``test=core_reset`` (a read in the next control frame, resets in two
       consecutive superframes, and a broadcast reset with the upstream superframe 950 bits late); each access is
       the first that the pins allow after its reset
   * - R6
     - After a core reset the line side replayed the eight old inserted superframes, a 6 kHz pattern, instead
       of zero.
     - medium
     - One valid flag a superframe on the line side, cleared by the core reset and set by the core's write
       index; zero is inserted while it is clear.
     - ``test=core_reset``: inserted slots of the three superframes after each reset must be zero, and from the
       fourth on they must carry the TDM words received after the reset
   * - R7
     - Scan chains that pass from the line tree to the core tree had no lockup latch, and the flow never
       repaired shift hold.
     - medium
     - Lockup latch where a chain changes tree; the flow's constraints leave ``test_mode`` and ``scan_en``
       free.
     - ``tests/scan_shift.sh`` through all eight chains in CI on the placed database and in ``make signoff`` on
       the final one (run 17: 2,552 shift cycles, pass). Hold in ``shift`` at the fast corner: run 16 met
       (+0.034 ns); run 17 misses by 0.000235 ns on one SRAM data pin, a functional path that every mode
       shares, with every scan link met. Run 16's crossings check found a synchronizer's first stage feeding
       the lockup latch ``scan_lockup_3_0``; the stitch avoids that since ``7362383``, and run 17's crossings
       pass
   * - R8
     - A 300 ns gap in ``a_clk`` is shorter than the 64-cycle monitor, so the flywheel held lock 15 bits late
       and inserted over the next node's slot.
     - medium
     - A gap of more than 8 core cycles drops lock at once; 64 cycles still reset the line domain.
     - ``test=clock_gap``: ``a_clk`` stopped for 7 line periods (about 19 core cycles) at A bit 300, with
       ``line_lock`` low after it, and for 3 (just over 8 core cycles) at A bit 700; around both, every bit
       that the bench's lock model does not expect us to replace must pass unchanged
   * - R9
     - Upstream slots used the A-side index, which changes partway through a late upstream superframe, so
       channels of one superframe came from different frames.
     - medium
     - The upstream index is the A index latched at the upstream superframe start; the core writes two
       superframes ahead.
     - ``test=offsets``: the node below at upstream offsets of 150, 900, 1,000 and 68 bits, each inserted word
       checked against the frame of its superframe
   * - R10
     - Nothing wrote the coefficient macros, so after power-up and after BIST every microphone slot was wrong.
     - medium
     - The sequencer loads the coefficients from its table after every core reset and after BIST.
     - ``test=workload`` (samples bit-exact against the reference model) and ``test=bist`` (at least 240 samples
       bit-exact after ``bist_en`` falls, 192 of them not zero); ``tests/check_coefficients.py`` in CI compares
       the loader's table with the model's
   * - R11
     - A 64-deep half-band ring has no spare entry, so a frame batch read a sample already overwritten.
     - medium
     - The sequencer runs on CIC arrivals, each pass within its window.
     - ``test=workload``: every microphone sample of the vector frames bit-exact against the reference model
   * - R12
     - The last half-band result needs ``hist1`` about 7 cycles after its last tap, while compensation passes
       read it every cycle.
     - low
     - Seven idle ``hist1`` cycles between the last half-band pass and the first compensation pass.
     - ``test=workload``, bit-exact, and its figure ``mac_cycles`` under the goal of 1,152 in sign-off's goals
       check (run 16's function checks: 1,056)
   * - R13
     - The two-port macro's A and B data pins alternate bit by bit, so splitting line and core logic by side
       crossed 320 nets over up to 700 um.
     - medium
     - Both ports' pin registers run the full width of the band, each on its own clock.
     - run 16: the core ports' paths meet setup by +0.19 ns (read data into the core engine), the line ports'
       by more than 12 ns, and hold is met in every mode and corner
   * - R14
     - The unit table summed to 35,800 cells, and with hold buffers and clock trees about 40,000 placed cells,
       so the first core size gave 56 to 61% utilization.
     - medium
     - Sum corrected, outline derived from the synthesized area; planned size corrected after the first
       synthesis if two columns stay well above 32,000. Carried out: the planned size is now about 35,000 logic
       and 50,000 placed cells, and the outline a 1,780 um core from run 05's cell area (specification, Size and
       floorplan).
     - run 01 (46,779 logic cells, ``MAC_COLUMNS`` kept at 2) and run 03 (49,227 placed cells); utilization by
       ``flow/check_floorplan.tcl`` in CI and in ``make signoff`` (run 16: 51.4% of the free area, against
       52 +- 3%)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One buffer held the extracted slots of both directions and one the inserted slots, 32 words a superframe
       each. With 32 upstream and one downstream insert slot, the 33rd slot's order wrapped to 0 and two slots
       shared a word.
     - high
     - One macro a direction (``u_slot_dn``, ``u_slot_up``), addressed by superframe index and slot number. A
       slot has one action, so 8 x 32 words a direction always fit.
     - ``test=slot_limits``: 32 upstream and one downstream insert slot, upstream slots ``k`` and ``k + 16`` on
       channels in opposite order so that an aliased word shows, then 33 extract slots
   * - S2
     - Nothing stopped the core from reading upstream extracted words of index ``k`` when the A index became
       ``k + 1``; with the upstream sync 600 bits late, the last slots had not arrived and a read could meet the
       line port's write.
     - high
     - The core reads extracted row ``s`` only when the A index is ``s + 2``.
     - ``test=offsets`` with the upstream superframe 900 and 1,000 bits late, upstream extract slots 28 and 29
       checked on TDM
   * - S3
     - A core reset while the core had written half of an inserted superframe left its write index there; the
       next step set the row's flag with six new and six stale words.
     - high
     - The core writes every word of a row, zero where its source has nothing since the reset, and catches up
       row by row before the index passes.
     - ``test=core_reset``: inserted slots are zero until new data, for resets at two upstream offsets and
       back to back. A reset inside the write burst is not covered: a reset command is decoded at A bit 79,
       after the frame step's writes, so no run at the pins can place one there
   * - S4
     - A half-band filter has an odd number of taps that are not zero, so the plan's 32 multiplies for a 63-tap
       half-band cannot hold exactly.
     - low
     - The specification counts 33 taps (130 a microphone a frame, 1,040 a column); the goal of 1,152 cycles
       still holds.
     - ``test=workload``, figure ``mac_cycles`` under the goal of 1,152 (run 16's function checks: 1,056)

Review of the BIST change
-------------------------

Run 15 missed setup by 1.084 ns on the BIST compare, whose registers sat in the controller while the read data
crossed the core. The change moves the command registers and the compare into a stage beside each macro port
(specification, Memory BIST). A reader who had no part in it was given the requirements and the changed plan,
and worked cases in an RTL simulation of ``kenora_core`` with the kit's SRAM models, faults written into the
macros' arrays. Every macro and every data bit reached ``fail`` (86 runs, both stuck values, both A ports),
``fail`` rose one edge before ``done`` on a fault that only the last read could see, the March C- operations
at one core and one line macro matched the full 10n sequence, and the first functional access after BIST
met the BIST enable low. The reader found one fault of the change and one older limit.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - ``bist_en`` falls just after the controller issues the first read of a March element and rises again
       later. The port's enable drops one edge ahead of that read, so the macro skips it, but the stage still
       compared the macro's stale output, and a good chip ended the restarted run with ``bist_fail`` high
       (elements 2 to 5, core and line side). The RTL before the change ended with ``fail`` low.
     - low
     - A read is compared only if the enable was high with it (``compare_pending`` takes ``port_ren`` and
       ``port_enable``).
     - the ten abort runs of ``tests/bist_fault.sh`` (``+abort=core`` or ``+abort=line``, ``+element=1`` to
       ``5``): exactly one read skipped, and the restarted run ends with ``bist_done`` high and ``bist_fail``
       low. All ten fail on the RTL before the fix. In CI (779 of 779 runs); run 16's copy of the simulation
       came before them (769 runs). RTL only
   * - B2
     - After BIST has finished, lowering and raising ``bist_en`` does not run it again: ``done`` stays high and
       ``fail`` clears only on reset. This was so before the change.
     - low
     - The specification states that BIST runs again only after a reset.
     - ``test=bist``: ``bist_done`` and ``bist_fail`` hold after ``bist_en`` falls, and for 2,048 ``a_clk``
       edges after it rises again. The same run then sends core resets and stops ``a_clk`` after BIST, which
       clear the part of the result held in that domain (D2)

Interface against the RTL
-------------------------

When the interface description was made complete for verification, each of its statements was read against
the RTL and the specification. Three cases differed from the specification's wording. Release 1.0 leaves all
three in the RTL, and the interface says what the chip does. Release 1.1, a functional ECO on release 1.0's routed
database, changes the RTL for D1, and one finding on the slots after BIST stays open in that row. D2 and D3
are not changed in the RTL. The steps of ``test=bist`` that cover them have run on RTL only so far, not yet in a gate
simulation.

E1 to E4 were found by an independent review of the release 1.1 change. Its reader had no part in the change
and worked directed cases in an RTL simulation of ``kenora_chip`` with the kit's cell, I/O and SRAM models,
with a monitor on both ports of each slot buffer. E1 is fixed in the release 1.1 RTL, and E2 to E4 in the
specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The specification says the macros' functional ports are not used while ``bist_en`` is high, but the
       line side's slot buffer port is not held off during BIST. An extract or insert slot written during BIST
       would use port A while the core side tests port B.
     - low
     - Release 1.0: none in the RTL, and the interface requires every slot to stay at pass while ``bist_en`` is
       high. Release 1.1: while the hold is high the line port keeps its port A enables and the row flags of its
       insert reads low and clears every insert valid flag, and the core controller's start waits, through the new
       synchronizer ``u_bist_hold_sync``, for a flag that rises on the edge that performs the last port A access
       (E1), so the March test on port B begins at least 37.6 ns after that access (specification, Memory BIST).
       Slots may then be assigned at any time during BIST. Open in release 1.1: the core keeps its source words
       through BIST, so in the three superframes from its first step after BIST an inserted slot can carry the last
       word it took before BIST, for a TDM input channel the word of the TDM frame received when ``bist_en`` rose,
       where after a core reset it carries zero. Release 1.0 does the same. The RTL is not changed for it, and the
       specification and the interface state what is guaranteed
     - Release 1.1's bench. The D1 step of ``test=bist`` now expects ``bist_fail`` to stay low when the core
       reset with four downstream extract slots runs the core side again (release 1.0 raised it 157 ``a_clk``
       edges after the command). Its new step "slots through BIST" raises ``bist_en`` with those slots and a
       downstream insert slot fed from TDM channel 0 in use, and requires at least 64 inserted slots at zero
       while ``bist_en`` is high, three TDM frames of zero from rows extracted during BIST, and the first
       extracted and inserted words after it. There it accepts zero or any whole TDM word of the channel in
       the three superframes left open above. No run shows a microphone sample kept through BIST.
       ``tests/bist_fault.sh`` repeats the good run, the ten aborts and the 128 stuck read bits of both ports of
       ``u_slot_dn`` with extract and insert slots in use on the line side (139 of its 918 runs), and 75 of
       those 139 fail on release 1.0's RTL. RTL only
   * - D2
     - The specification says ``bist_done`` and ``bist_fail`` hold until reset. Each controller sits on its
       domain's reset, so a core reset command after BIST clears the core side's fail flag while ``bist_done``
       stays high, and a line reset clears ``bist_done`` and the line side's flag. With ``bist_en`` still high
       the reset side runs again.
     - low
     - None in the RTL. The interface and the integration notes say to read the BIST pins before either
       reset.
     - ``test=bist`` in release 1.1, where ``bist_fail`` stays low on good macros (D1): a core reset with
       ``bist_en`` high keeps ``bist_done`` high; a line reset with ``bist_en`` high clears both pins while
       ``a_clk`` is stopped, and ``bist_done`` rises again on exactly the 2,573rd ``a_clk`` edge with
       ``bist_fail`` low; a core reset with ``bist_en`` low keeps both pins; a line reset with ``bist_en`` low
       keeps ``bist_done`` low for 3,000 edges, longer than the line side's run. Release 1.0's bench took
       ``bist_fail`` high from D1 through these steps, so it also showed the flag come back after the line reset
       and clear on the core reset with ``bist_en`` low. No run of release 1.1 shows either, because no good
       macro raises ``bist_fail`` there
   * - D3
     - The specification says a run starts over if ``bist_en`` falls and rises again. Only the side that had
       not finished runs again.
     - low
     - None in the RTL. The interface states it.
     - ``test=bist`` lowers ``bist_en`` 1,500 ``a_clk`` edges after ``rst_n`` rises, while the line side runs,
       and raises it 250 edges later. ``bist_done`` must stay low until the 2,569th edge after the rise and
       rise on it, which the line side alone takes, and ``bist_fail`` must stay low; both sides again would take
       about 950 edges more. The line-side abort runs of ``tests/bist_fault.sh`` (``+abort=line``, five, and in
       release 1.1 five more with slot traffic) stop BIST at each March element boundary and end with
       ``bist_done`` high and ``bist_fail`` low
   * - E1
     - An extract write registered by the line port on H0, the second ``a_clk`` edge that samples ``bist_en`` high,
       is performed on H1, one ``a_clk`` period later. With that period stretched to 55 ns, below the gap that drops
       lock, the core side, started from ``bist_en_line`` through ``u_bist_hold_sync``, performed its first March
       write on port B before H1. The line's write overwrote the w0 background, the next r0 raised ``bist_fail`` on
       good macros, and the monitor saw the two ports of ``u_slot_dn`` 3.9 ns apart. A 300 ns period, which drops
       lock but is shorter than a line reset, failed the same way. The 17.2 ns margin held only for a nominal line
       period.
     - high
     - Release 1.1 RTL: a ``line_clk`` flop ``port_a_idle``, reset by ``line_por_n``, takes ``bist_en_line``
       one edge later, so it rises on H1. ``u_bist_hold_sync`` synchronizes it in place of ``bist_en_line``,
       and the core start waits for it. The hold is the OR of ``bist_en_line`` and ``port_a_idle``, so it ends
       one edge later than before. With the start rewired alone, a low pulse on ``bist_en`` that only the line
       side sees released port A on F2 while the core run was still stopping (a port A write 0.5 ns after a port
       B March operation). The stretched hold keeps port A held through such a pulse. The change adds one flop
       and one OR gate. The stop when ``bist_en`` falls still comes from ``bist_en_core``. The margin at the
       start is now counted from the edge that performs the last port A access
     - test=bist, step 'write in flight at the hold': an extract write registered on H0 and the next ``a_clk``
       period stretched to 55 ns, and ``bist_fail`` must stay low. The review's 55 ns and 300 ns cases fail on
       the previous release 1.1 RTL and pass on the fix, and its other cases (BIST from reset, low pulses,
       core resets, line resets, ``bist_en`` raised with ``a_clk`` stopped) still pass. RTL only
   * - E2
     - ``bist_en`` falls during the line side's run, with a downstream slot extracting to a TDM channel.
       ``bist_en_core`` falls within two ``core_clk`` edges, the core's frame steps resume, and the core read
       port B 6.7 ns after a port A March operation, while the specification and the interface said that port
       B is idle during the line side's test. A read does not disturb the March, so ``bist_fail`` stays low.
       Release 1.0 does the same.
     - medium
     - None in the RTL. The specification (Memory BIST, Port A hold) and the interface (Memory BIST, Where
       requests meet) state the overlap and its bound: at most three port B extract reads, up to 15.9 ns
       before the last port A March operation (five reads and 36.3 ns if the line side's synchronizer goes
       metastable), and no port B write. The words read go to TDM channels that must not be checked
     - test=bist, step with ``bist_en`` falling during the line side's run, where ``bist_done`` and
       ``bist_fail`` must be as specified. The bench checks the pins, not the overlap, whose bound is worked
       from the register stages. RTL only
   * - E3
     - The specification's table of resets and a stopped ``a_clk`` during BIST said that the core side stops
       at once when ``bist_en`` falls while ``a_clk`` is stopped. It stops on the third ``core_clk`` edge after
       the fall, as the rest of the section states.
     - low
     - Wording corrected in the specification. The same row now gives the end of the hold after E1 (the third
       ``a_clk`` edge after the clock returns)
     - No run lowers ``bist_en`` while ``a_clk`` is stopped. The core side's stop on ``bist_en_core`` is the one
       that the core-side abort runs of ``tests/bist_fault.sh`` exercise
   * - E4
     - The interface said that every inserted slot carries zero from the fourth ``a_clk`` edge that samples
       ``bist_en`` high. The read registered on the third such edge still returns its word on the fourth, so a
       slot whose word is taken at or after that edge can carry real data. The specification was correct.
     - low
     - The interface gives the boundary by the edge on which the slot's read is registered, from the third
       edge that samples ``bist_en`` high to the third that samples it low, as the specification does
     - test=bist, step "slots through BIST" (D1), which requires inserted slots at zero while ``bist_en`` is
       high. No run checks the slot at the boundary

Review of the clock gating (release 1.2)
----------------------------------------

The clock gates of release 1.2, the BIST logic gated off in ``func`` and the CIC's indexed state were read by a
reader who had no part in them, against the requirements, the specification and the RTL change, with the
clock tree database and the global routes of run 30. The reader worked these cases and found them sound: every
enable meets the gate cell's clock-gating setup at the slow corner in ``func``, ``bist`` and ``shift`` on the
clock tree database (the tightest, the TDM transmit FIFO's storage gates, by 0.117 ns after 3.9 ns of core
reset fanout into ``write_accept``; the BIST gates by 1.85 ns or more; hold on every enable by 0.73 ns or
more); every flop is a scan flop on the eight chains and every gate's test enable is on ``scan_en``; each
domain's reset alone, mid-cycle included, in a co-simulation of every changed module against release 1.1's
RTL with no mismatch; the BIST controllers and ports against release 1.1's over 9 million cycles with aborts,
resets and read mismatches; no enable has a timing path from another clock; and the CIC against the ring
version over 1.2 million cycles with a reset about every 3,000 cycles, which covers the first sample after
reset, the slot wrap from 15 to 0 and each quarter end's comb update. These co-simulations were the reader's
own and are not kept in the project.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The gates' trees add trunk nets: 1,311 on double width and double spacing against release 1.0's 567,
       because level balancing gives a small gated group a tree of full depth (``u_mbist_line`` has three
       buffer levels for 34 flops). Run 30's routing demand was 501,112 against 436,836, and after the
       global-route repair the incremental route stopped on GRT-0232 with 178 overflowing cells in the channel
       between the slot buffers (x 914 to 1,498 um, y 1,886 to 2,038 um), 40 of whose 56 clock nets are new
       gated clocks. The router then stripped the trunk rule from trunk nets (GRT-0273)
     - high
     - Trunks doubled in width alone, without double spacing (``flow/post_cts.tcl``, ``2861f15``); G2 fixed.
       The requirement is double width
     - run 31: global route without overflow and without GRT-0273, and ``tests/check_clock_trunks.tcl`` on the
       final database
   * - G2
     - ``is_register_clock`` in ``flow/post_cts.tcl`` took a clock gate's ``GATE`` pin for a latch's clock, so
       every enable net that drives a buffer got the trunk rule: 22 signal nets (``dn_ext_write``,
       ``line_bist_active``, ``u_framer_a/extract_done`` among them), against release 1.0's four divider nets
     - medium
     - Clock gate cells are left out of ``is_register_clock`` (``2861f15``)
     - run 31's tree stage log (trunk count) and ``tests/check_clock_trunks.tcl``
   * - G3
     - Two groups of more than eight flops that load through one enable stay on the free line clock:
       ``u_pdm_capture.pdm_bits`` (16 flops) and the CIC's request group (``request_bits`` and its quarter
       fields, 19 flops), each loading on one line edge in 16. The specification said every such group was
       gated
     - low
     - None in the RTL of release 1.2, since the layout run had started. The specification names both groups.
       Together they are 35 of the chip's 9,972 flops
     - ``make register-activity`` lists both banks with their enables and shares
   * - G4
     - The specification's Test section still said that ``port_a_idle`` and the two stages of
       ``u_bist_hold_sync`` are on no chain, as in release 1.1's ECO. Release 1.2 is stitched from
       synthesis, and all three are on chains 2 and 5
     - low
     - Text corrected
     - the scan shift simulation through every chain on the final netlist
