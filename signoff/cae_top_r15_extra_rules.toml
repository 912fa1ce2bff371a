# The kit's extra DRC rules on release 1.5's top, in a run of their own
include = ["signoff/cae_top_r15.impl.toml"]
name = "cae_top_r15"

[vars]
lane = "build/r14/lane/flow/results/ihp-sg13g2/cae_lane/base"
top = "build/r15/top/flow/results/ihp-sg13g2/cae_top/eco"

[files]
synth = "build/r15/synth/cae_top.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[decks]
extra_rules = true
