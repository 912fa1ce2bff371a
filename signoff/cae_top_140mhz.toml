# Sign-off of the top level, 140 MHz grade (release 1.3)
# The kit's extra DRC rules take over an hour on this top, so they run as at a release here and in
# a run of their own (signoff/cae_top_140mhz_extra_rules.toml, make r13-extra-rules).
include = ["signoff/cae_top_140mhz.impl.toml"]
name = "cae_top_140mhz"

[decks]
extra_rules = false
