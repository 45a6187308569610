include = ["signoff/kenora.limits.toml", "signoff/kenora_common.toml", "signoff/kenora_eco_common.toml",
           "signoff/kenora_eco_frozen.toml"]

# The kit's extra rules on release 1.1's layout, in a run of their own (make eco-extra-rules).
[decks]
extra_rules = true
