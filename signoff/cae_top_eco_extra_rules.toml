# The kit's extra DRC rules on the ECO'd top, in a run of its own: they take over ten minutes here
include = ["signoff/cae_top_eco.toml"]
name = "cae_top_eco"

[decks]
extra_rules = true
