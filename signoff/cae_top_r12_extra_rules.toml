# The kit's extra DRC rules on release 1.2's top, in a run of its own: they take over ten minutes here
include = ["signoff/cae_top_r12.toml"]
name = "cae_top_r12"

[decks]
extra_rules = true
