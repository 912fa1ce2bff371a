# Metal-only rehearsal on release 1.4's routed lane: a spare inverter pair put into one live net
# by metal and via edits alone. Not a release.
include = ["signoff/cae_lane_r14.impl.toml"]
name = "cae_lane_r14_rehearsal"

[vars]
lane = "build/r14/lane/flow/results/ihp-sg13g2/cae_lane/rehearsal"

[files]
synth = "build/r13/lane/synth/cae_lane.v"
def = "$lane/6_final.def"
gds = "$lane/6_final.gds"

# No cell moved, added or removed, no change below the first metal, and the same pins, outline and
# logic as the released lane
[frozen]
start = "build/r14/lane/flow/results/ihp-sg13g2/cae_lane/base/6_final.def"
keep = ["base_layers", "pins", "outline", "logic"]
