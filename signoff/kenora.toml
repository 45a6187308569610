include = ["signoff/kenora.limits.toml", "signoff/kenora_common.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/kenora/results/ihp-sg13g2/kenora/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final_fill.gds"

# DECKS
# The kit's extra rules take over an hour on this die, and a release run of over 10,000 cells leaves them out.
# They are left out here too; they ran in full on an earlier layout of the chip (runs/r06_frozen_outline.rst).
[decks]
extra_rules = false

# GOALS
# Release 1.2 takes at most 75.0 mW in the columns' busy period of the workload's peak window, 20% below
# release 1.1's 93.77 mW, at the typical corner in func.
[[goal]]
figure = "power_mw"
max = 75.0
