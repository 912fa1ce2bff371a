# Sign-off of the lane partition, 140 MHz grade with spare cells (release 1.4)
include = ["signoff/cae_lane_r14.impl.toml"]
name = "cae_lane_r14"

[vars]
lane = "build/r14/lane/flow/results/ihp-sg13g2/cae_lane/base"

[files]
synth = "build/r13/lane/synth/cae_lane.v"
def = "$lane/6_final.def"
gds = "$lane/6_final.gds"
