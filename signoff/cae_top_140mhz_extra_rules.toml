# The kit's extra DRC rules on release 1.3's top, in a run of its own: they take over ten minutes here
include = ["signoff/cae_top_140mhz.toml"]
name = "cae_top_140mhz"

[decks]
extra_rules = true
