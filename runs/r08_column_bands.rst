Runs 07 and 08: column bands and repair on the global routes
============================================================

Run 06 failed setup by 2.42 ns because each MAC column's logic lay on both sides of a macro row, and the nets
between the two parts detoured around the SRAMs. Runs 07 and 08 widen the band between a column's macro rows
from 100 to 250 um, so that the column fits between its rows, and repair slew, capacitance and hold again on
the global routes, which show the detours that placement estimates miss.

Run 07 (commit ``a0ec3e4``) reached the clock trees and was stopped during global routing, so that run 06's
other fixes could go into the same run: the clock tree hook's repair of cloned clock cells, VDD joints clear
of the ring's TopVia2 arrays, and fill clear of pad and macro outlines. Run 08 is run 07 with those fixes, at
commit ``4ff1fd7`` for the flow (later commits changed only the sign-off modes' constraints, checks and
documents). Synthesis, placement and the clock trees ran on seven threads, as did routing.

Placement and clock trees
-------------------------

The column bands now lie between y = 1,348 and 1,598 um (column 0) and 820 and 1,071 um (column 1). The
tree builder did not clone a clock cell in this run. Timing read one corner at a time on the tree's database
with placement wire estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - core_clk setup WNS, slow
     - -0.25 ns
     - -0.57 ns (SRAM reads into ``u_mbist_core/group_mismatch``)
   * - worst hold, slow and fast, ``func``
     - +0.06 and +0.04 ns
     - +0.10 and +0.04 ns

The worst core paths are the BIST compare: an SRAM's read data pass three gates to a ``group_mismatch``
register of the central BIST controller, which the placer put up to 600 um from some of the macros. They are
the same five endpoints in every run since run 04.

Global routing and its repair
-----------------------------

Global routing ended with no overflow (Metal2 33.1%, Metal3 28.3%, Metal4 9.2%, Metal5 6.5%). On its routes
the flow found 52 slew and 28 capacitance violations and inserted 127 buffers on 73 nets (14 minutes), then
repaired setup down to five endpoints at -0.87 ns, all of them ``group_mismatch``, and inserted 62 hold
buffers (12 minutes)::

  [INFO RSZ-0038] Inserted 127 buffers in 73 nets.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 62 hold buffers.

The hold repair spent most of its iterations on ``b_tx`` at -2.84 ns, which the sign-off timing of run 06
read as met (+0.25 ns at the fast corner alone): the forwarded ``b_clk_out`` mixes the corners in a session
with both loaded, like the divided forwarded clocks that the flow's constraints already leave to sign-off.

Detailed routing and sign-off
-----------------------------

The detailed router reached zero markers, and three antenna rounds took 21 violations to none. Sign-off ran
on ``6_final.odb`` with every check but the decks, coverage and mutants (``signoff run --only``, commit
``adb81a7``, with the pending rows of run 06)::

  SIGNOFF FAIL kenora (not signed off): 21 passed; failed: slack; open: routing, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure, sign-off on the extracted layout
     - run 06
     - run 08
   * - setup WNS, slow corner, func
     - -2.42 ns, 124 endpoints, TNS -35.9 ns
     - -1.09 ns, 38 endpoints, TNS -14.3 ns
   * - hold WNS, fast corner
     - -0.21 ns, 12 endpoints
     - -0.013 ns, 1 endpoint
   * - recovery, shift, slow corner
     - met
     - -0.53 ns, 8 endpoints
   * - slew and capacitance misses, slow corner
     - 251 and 64 pins
     - 52 and 30 pins
   * - structure, crossings, exceptions
     - fail
     - pass
   * - power, static drop
     - 63.0 mW, 0.44%
     - 62.9 mW, 0.37%
   * - current density (own check)
     - 0.920
     - 0.774
   * - cell area, utilization of the free area
     - 1,143,023 um2, 50.0%
     - 1,145,171 um2, 50.1%
   * - wire length
     - 2.93 m
     - 3.07 m

Of the 38 setup misses, 22 are in column 0's multiplier (``stage1`` and ``level4``, bits 134 to 143, worst
-0.80 ns) and 2 in column 1's; the placer still spread column 0's multiplier below ``hist1``, west of it. Six
are the BIST compare into ``group_mismatch`` (-1.09 ns), and eight the core engine's ``tdm_tx_data``
(-0.36 ns)::

  -1.09 u_core/u_mbist_core/group_mismatch[14]       from u_core/u_slot_up/u_macro/B_DOUT[27]
  -0.80 u_core/gen_column[0].u_column/u_multiplier/level4[136]
  -0.74 u_core/gen_column[0].u_column/u_multiplier/stage1[135]
  -0.36 u_core/u_core_engine/tdm_tx_data[26]

The recovery miss is new: ``rst_n`` reaches the falling-edge ``period_ending`` registers of ``u_tdm`` in
half a scan period, and the hold repair on the global routes put delay cells on the reset pad's path. The
own checks passed on the final database: scan shift through all eight chains, clock trunks (0 of 580 short),
utilization and the floorplan targets, and current density at 0.774 of the derated limit.

DRC and LVS ran on the filled GDS afterwards (``signoff run --only drc,lvs`` at ``f99c75f``) and passed: the main rules
found only the 935 markers where the kit's bond pads meet their I/O cells, which sign-off notes and does not
count, and every density is above its minimum (Metal2 37.2%, against 32.95% before the fill change). Not done
in this run: coverage and mutants, which depend only on the RTL and the bench, stand from run 06.
