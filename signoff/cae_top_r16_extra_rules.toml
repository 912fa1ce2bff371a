# The kit's extra DRC rules on release 1.6's top, in a run of their own
include = ["signoff/cae_top_r16.impl.toml"]
name = "cae_top_r16"

[vars]
lane = "build/r16/lane/flow/results/ihp-sg13g2/cae_lane/eco"
top = "build/r16/top/flow/results/ihp-sg13g2/cae_top/eco"

[files]
synth = "build/r16/synth/cae_top.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[decks]
extra_rules = true
