# The kit's extra DRC rules on the 1K derivative's top, in a run of their own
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
extra_rules = true
