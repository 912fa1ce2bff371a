# The kit's extra DRC rules on release 1.3's top, in a run of their own: they take over an hour here
include = ["signoff/cae_top_140mhz.impl.toml"]
name = "cae_top_140mhz"

[decks]
extra_rules = true
