# Sign-off of the 1K derivative's top: four lanes with 1024x32 run-code banks, 118 MHz
# The kit's extra DRC rules take over half an hour on a top of this size, so they run as at a
# release here and in a run of their own (signoff/cae_top_1k_extra_rules.toml, make 1k-extra-rules).
include = ["signoff/cae_top_1k.impl.toml"]
name = "cae_top_1k"

[vars]
lane = "build/1k/lane/flow/results/ihp-sg13g2/cae_lane/base"
top = "build/1k/top/flow/results/ihp-sg13g2/cae_top/base"

[files]
synth = "build/1k/top/synth/cae_top.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[decks]
extra_rules = false
