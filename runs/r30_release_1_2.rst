Runs 30 to 32: release 1.2, clock gating from synthesis
=======================================================

Release 1.2 is release 1.1's function built again from synthesis with the clock gates of the specification
(Clock gating), the BIST logic gated off outside BIST and the CIC's state kept per microphone, on release
1.0's outline, pad ring, macro placement, keep-out and power grid. Its changes come from the rows of run 29's
power analysis (``r29_power_analysis.rst``). Run 32 is its build.

RESULT_SUMMARY

Run 30: the slot buffer channel overflows
-----------------------------------------

``make signoff`` at ``f7d3545``, the first build of the gated RTL. Placement, the tree stage and the first
global route passed: 52,991 cells at 52.4% of the free area after the trees (floorplan check passed), setup
+0.069 ns and hold +0.050 ns at the tree stage, 9,972 scan flops in 8 chains with 4 lockup latches. The trees
held 174 gates and 1,311 trunk nets on double width and double spacing, against release 1.0's 567, and the
global route's demand rose from 436,836 to 501,112 (27 extra iterations against 7). Its repair read the TDM
word register's path from the slot buffers at -1.832 ns and left it at -1.118 ns::

    final |  1 |  66 |  15 |  0 |  36 | +0.0% |  -1.118 |  0.0 |  -15.5 |  48 | u_core/u_core_engine/tdm_tx_data\[31\]$_DFF_PN0_/D

and after the hold repair the incremental route stopped::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

with 178 overflowing cells between x 914 and 1,498 um and y 1,886 and 2,038 um, the channel between the two slot
buffers, whose clock nets were mostly new gated clocks (design review, G1). The router went on stripping the
trunk rule from clock nets (GRT-0273, 45 nets) and was stopped. The review also found the trunk rule on 22
enable nets (G2). ``2861f15`` doubles the trunks in width alone and leaves the gates' enable pins out of the
trunk search.

Run 31: the word registers moved into the channel
--------------------------------------------------

``d82fc30`` put each TDM word register and the gates of its D cone at the centre of the slot buffer read pins
that it takes, before detailed placement: at placement with ideal clocks the path went from +0.067 to +0.856 ns.
Run 31 (placement at ``d82fc30``, the trees and routes at ``2861f15``) placed them there, and its first global
route did not converge: 1,266 overflowing cells after 5 extra iterations, 454 after 20, most of them at x 900 to
1,500 um and y 1,900 to 2,000 um, and after 30 iterations it began another round. The 96 cells and their wires
had gone into the same channel. We stopped it after 36 minutes and withdrew the move (``0ed79b3``).

Run 32: release 1.2
-------------------

``make signoff`` at ``0ed79b3``, with run 30's placement (the same inputs) and the trees and routes of
``2861f15``. The trees hold 1,289 trunk nets on double width. The first global route passed in 61 s with 9
extra iterations and no overflow, and no trunk lost its rule. Its repair took setup from -0.707 ns (the TDM
transmit FIFO's storage gates) to +0.028 ns on 148 endpoints, short of its 0.1 ns margin on the TDM word
register, and hold to +0.050 ns with 8 buffers; the incremental route after it had no overflow (total wire
4,361,083 um against release 1.0's 4,167,151).

RUN32_DETAIL
