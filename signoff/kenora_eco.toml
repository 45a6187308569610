include = ["signoff/kenora.limits.toml", "signoff/kenora_common.toml", "signoff/kenora_eco_common.toml",
           "signoff/kenora_eco_frozen.toml"]

# DECKS
# The kit's extra rules run on this layout once, in a run of their own (signoff/kenora_eco_extra.toml).
[decks]
extra_rules = false
