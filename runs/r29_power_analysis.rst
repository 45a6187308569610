Run 29: power analysis of release 1.1
=====================================

Release 1.1 takes 93.77 mW in the columns' busy period of the workload's peak window (1,698,771 to 1,704,695
ns, 5.9 us), sign-off's ``power_mw`` at ``typ_1p20V_25C`` in ``func``. This record splits that figure by unit
and group, gives each register bank's use of its clock edges and each clock tree's size, and states the change
that each row justifies. Release 1.2's changes (specification, Clock gating) start from these rows.

We rebuilt release 1.1 for it in a checkout at ``8bbc413``: ``make gds`` and ``make eco`` on eight threads,
21:17 to 00:05, then ``signoff run signoff/kenora_eco.toml --only power -j 4`` on the ECO's final database::

  PASS  power        4 of 4 items passed, 172 s
  figures: power_mw=93.77

which is run 28's figure. Sign-off's groups are clock network 26.85 mW, registers 36.55, combinational 10.27,
macros 12.62 and pads 7.48.

Power by unit
-------------

``flow/power_units.py`` reads the final database and sign-off's ``power/instances.tsv`` (power of each
instance). A clock tree cell's power is shared among the units of the register and macro clock pins below it,
in proportion to their count; a flip-flop or latch counts as a register. Its groups add up to the same 93.77 mW;
its clock network reads 26.67 mW against sign-off's 26.85 and its combinational 10.45 against 10.27, because
sign-off counts a few cells on clock nets differently. Units under 0.3 mW are summed.

.. list-table::
   :header-rows: 1

   * - unit
     - clock network (mW)
     - registers (mW)
     - combinational (mW)
     - macros (mW)
     - total (mW)
     - registers
   * - MAC column 0
     - 3.54
     - 4.89
     - 4.72
     - 6.31
     - 19.46
     - 668
   * - MAC column 1
     - 3.31
     - 4.87
     - 4.46
     - 6.31
     - 18.94
     - 668
   * - ``u_core_engine``
     - 6.61
     - 8.43
     - 0.01
     - 0
     - 15.05
     - 1,493
   * - ``u_cic``
     - 2.60
     - 7.35
     - 0.34
     - 0
     - 10.29
     - 2,256
   * - ``u_tdm_tx_fifo``
     - 2.49
     - 3.17
     - 0
     - 0
     - 5.66
     - 566
   * - ``u_sequencer``
     - 1.34
     - 1.43
     - 0.47
     - 0
     - 3.23
     - 240
   * - ``u_scheduler``
     - 1.06
     - 1.68
     - 0
     - 0
     - 2.74
     - 785
   * - clock cells driving the forwarded clock pads
     - 2.13
     - 0.01
     - 0.15
     - 0
     - 2.29
     - 4
   * - ``u_cic_fifo``
     - 0.69
     - 0.90
     - 0.06
     - 0
     - 1.65
     - 406
   * - ``u_tdm``
     - 0.41
     - 0.67
     - 0.03
     - 0
     - 1.11
     - 1,208
   * - ``u_framer_a``, ``u_framer_b``
     - 0.86
     - 1.26
     - 0.11
     - 0
     - 2.22
     - 548
   * - ``u_tdm_rx_fifo``
     - 0.30
     - 0.42
     - 0.02
     - 0
     - 0.74
     - 614
   * - ``u_line_port``
     - 0.27
     - 0.37
     - 0
     - 0
     - 0.64
     - 180
   * - BIST controllers and the slot buffers' port stages
     - 0.65
     - 0.63
     - 0
     - 0.01
     - 1.29
     - 160
   * - other core units
     - 0.42
     - 0.47
     - 0.09
     - 0
     - 0.99
     - 157
   * - pads
     - 0
     - 0
     - 0
     - 0
     - 7.48
     - 0

The pads' 7.48 mW are the clock and data outputs into their 5 pF loads (``b_clk`` alone 3.52 mW) and do not
move. The macros' 12.62 mW is the column macros' reads and writes: their Liberty charges energy only when
``MEN`` is high with a read or a write, and the RTL raises ``MEN`` only then, so it does not move either.

Register banks
--------------

``make register-activity`` (``flow/register_activity.sh`` at ``afcb6e4``, release 1.1's RTL) lists every
register bank that Yosys finds, with its clock, whether it loads through an enable, and the share of its
clock's edges in the same window at which its value changes. The window has 788 ``core_clk``, 292 line clock
and 73 ``tdm_bclk`` edges. By unit, weighted by flops:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - of them behind an enable mux
     - share of clock edges at which they change
   * - ``u_core_engine``
     - 1,533
     - 1,370
     - 0.008
   * - MAC columns
     - 1,372
     - 0
     - 0.649
   * - ``u_cic``
     - 2,256
     - 28
     - 0.986
   * - ``u_tdm_tx_fifo``
     - 568
     - 548
     - 0.000
   * - ``u_scheduler``
     - 829
     - 811
     - 0.000
   * - ``u_sequencer``
     - 303
     - 170
     - 0.564
   * - framers
     - 549
     - 476
     - 0.243
   * - ``u_cic_fifo``
     - 408
     - 388
     - 0.007
   * - ``u_tdm``
     - 1,208
     - 1,036
     - 0.116
   * - ``u_tdm_rx_fifo``
     - 616
     - 596
     - 0.009
   * - ``u_line_port``
     - 180
     - 101
     - 0.017
   * - BIST controllers and slot buffer port stages
     - 164
     - 38
     - 0.000

Every register is clocked on every edge of its tree. The core engine, the scheduler, the FIFO storage and the
TDM buffers hold for almost the whole window behind their enable muxes, and the BIST logic never changes in
``func``. The CIC's rings change on 98.6% of line edges because they rotate by one microphone every edge,
although each microphone's state changes only once in 16 edges.

Clock trees
-----------

``flow/clock_trees.py`` on the final database with sign-off's typical parasitics
(``parasitics/typ_1p20V_25C.spef``): buffers and inverters of each tree, the tree builder's dummy loads (cells
on a tree net that drive nothing), gates, register clock pins, macro clock pins, and the wire capacitance of
the tree's nets.

.. list-table::
   :header-rows: 1

   * - tree (root)
     - buffers
     - dummy loads
     - gates
     - register sinks
     - macro pins
     - wire (pF)
   * - ``core_clk`` (``u_pad_core_clk``)
     - 967 (176 ``buf_16``, 791 ``buf_8``)
     - 522
     - 4
     - 3,772
     - 16
     - 14.54
   * - line clock (``u_line_clk_mux``)
     - 864 (4 ``buf_16``, 860 ``buf_8``)
     - 407
     - 0
     - 4,350
     - 4
     - 12.97
   * - ``tdm_bclk`` (``u_tdm_bclk_mux``)
     - 345 (68 ``buf_16``, 269 ``buf_8``)
     - 76
     - 0
     - 1,825
     - 0
     - 5.00
   * - ``mic_clk`` (``u_mic_clk_mux``)
     - 27
     - 3
     - 0
     - 22
     - 0
     - 0.37

Only the MAC columns have gates (``u_datapath_gate``, ``u_result_gate``, about 1,000 flops), so the other
register clock pins of the 9,969 switch on every edge of their tree. The trees are built with ``sg13g2_buf_8``
below the root and about one dummy load for every two buffers, which the tree builder adds to balance its
levels.

Tie cells
---------

Run 21 placed 5,659 tie cells. On release 1.1's placed database (``afcb6e4``, the CI's flow) there are 4,102
``sg13g2_tiehi`` and 1,561 ``sg13g2_tielo``, one for every constant pin, as the flow's ``repair_tie_fanout``
leaves them. Their loads are:

- 3,456 ``RESET_B`` pins of scan flops without a reset. The kit has no flip-flop without a reset, so synthesis
  maps a register without one (FIFO storage, TDM buffers, datapath registers) onto ``sg13g2_dfrbpq`` with its
  reset tied high.
- About 1,700 inputs of the Booth multipliers' compressor levels (``u_level1_*``, ``u_level2_2`` of both
  columns): sign extension and zero bits that reach a kept module's ports as constants, which synthesis does
  not carry across the hierarchy that ``SYNTH_HIERARCHICAL`` keeps.
- About 260 BIST and control pins of the macros tied by the RTL (``A_DLY``, byte masks).

Tie cells draw leakage alone, so they are not a power item; the constant compressor inputs only cost area.

Changes and their expected savings
----------------------------------

The saving of a gate is estimated as the unit's clock network and register power times the share of flop clock
edges that the gates remove in the window (``make register-activity`` before and after, below). It leaves out
the gates' own power and the combinational logic that changes with them.

.. list-table::
   :header-rows: 1

   * - row
     - change
     - flop clock edges in the window, before and after
     - expected saving (mW)
   * - ``u_core_engine``
     - gates on the microphone samples, TDM input words and slot table
     - 1,208,004 to 153,028
     - 13.1
   * - ``u_cic``
     - state kept per microphone behind 32 gates, in place of rings that rotate every edge
     - 658,752 to 48,996
     - 9.2
   * - FIFOs (``u_tdm_tx_fifo``, ``u_cic_fifo``, ``u_tdm_rx_fifo``)
     - one gate for each storage entry
     - 621,608 to 56,040
     - 7.3
   * - ``u_scheduler``
     - gates on the slot tables, active lists, formats and response registers
     - 242,068 to 8,176
     - 2.6
   * - framers
     - gates on the slot step, insert and extract words, frame CRC and response shift
     - 160,308 to 49,156
     - 1.5
   * - BIST controllers and port stages
     - gated off outside BIST
     - 90,048 to 0
     - 1.3 and the column stages' share
   * - ``u_sequencer``
     - gates on the CIC word, step, sample, busy counters, peak and ``mac_cycles``
     - 238,764 to 148,084
     - 1.0
   * - ``u_tdm``
     - one gate for each transmit word and receive slot
     - 88,184 to 13,432
     - 0.9
   * - ``u_line_port``
     - gates on the extract data, addresses and row flags
     - 52,560 to 27,032
     - 0.3

Together about 37 mW, which puts release 1.2 near 57 mW before the gates' own cost, under the 75.0 mW goal.
All units: 4,453,218 flop clock edges in the window before, 1,475,514 after. The macro enables were checked
and need no change (above). Clock tree power was left to the gates: the tree settings are release 1.0's, and
its dummy loads stay (``-dont_use_dummy_load`` was not tried).

Not done
--------

- Power at placement with the bench's activity was tried two ways and did not work. A gate-level run of the
  placed netlist with the kit's Verilog models failed the bench (``line_lock`` low at 42.5 us, then the
  watchdog) at 3 us of simulated time a second. The RTL waveform annotated only 898 of 182,034 pins of the
  placed netlist, since the netlist's names differ from the RTL's. Each change was judged by the rows above
  and by sign-off's power on the routed database.
- The figures rest on the typical corner and the workload's activity without glitches, as sign-off's do.
