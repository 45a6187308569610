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
