# Release 1.1: the functional ECO on release 1.0's final database (flow/eco_patch.py and the steps after it).
name = "kenora-eco"
design = "build/eco/design.json"
patience = 4

[vars]
results = "build/eco/results/ihp-sg13g2/kenora/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final_fill.gds"

# CROSSINGS
# The release 1.1 hold: the line side's flag that port A is idle, into a two-flop synchronizer on core_clk.

[[crossing]]
scheme = "synchroniser"
from = ["u_core.port_a_idle"]
reason = "a slow level set one line edge after bist_en_line rises and cleared one edge after it falls; the core BIST start waits for its synchronized copy"

# GOALS
# Ceilings on the ECO's reach, derived from the patch (run record of release 1.1, Frozen check and goals). The
# patch of flow/eco_patch.py, with the new registers on clock leaves and in the scan chains, adds 162 cells,
# removes 130 and edits 279 nets. Fill cells and antenna diodes are not counted as cells by the frozen
# comparison.
# - No cell of release 1.0 moves: the placement step locks every start cell.
# - Cells added: the patch's 162, and up to one repair buffer for every ten edited nets (28): 190.
# - Cells removed: the patch's 130 alone.
# - Nets rerouted (changed, new or removed wires): the 279 edited nets, the 130 nets of the removed cells, one
#   net for each repair buffer allowed (28), and held nets released by the routing rounds, up to a quarter of
#   the edited nets (70): 507.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 190

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "nets_rerouted"
max = 507
