# The kit's extra DRC rules on release 1.4's top, in a run of their own
include = ["signoff/cae_top_r14.impl.toml"]
name = "cae_top_r14"

[vars]
lane = "build/r14/lane/flow/results/ihp-sg13g2/cae_lane/base"
top = "build/r14/top/flow/results/ihp-sg13g2/cae_top/base"

[files]
synth = "build/r13/top/synth/cae_top.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[decks]
extra_rules = true
