# Metal-only rehearsal on release 1.4's routed top: a spare inverter pair put into one live net by
# metal and via edits alone. Not a release.
include = ["signoff/cae_top_r14.impl.toml"]
name = "cae_top_r14_rehearsal"

[vars]
lane = "build/r14/lane/flow/results/ihp-sg13g2/cae_lane/base"
top = "build/r14/top/flow/results/ihp-sg13g2/cae_top/rehearsal"

[files]
synth = "build/r13/top/synth/cae_top.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[decks]
extra_rules = false

# No cell moved, added or removed, no change below the first metal, and the same pins, outline and
# logic as the released top
[frozen]
start = "build/r14/top/flow/results/ihp-sg13g2/cae_top/base/6_final.def"
keep = ["base_layers", "pins", "outline", "logic"]
