# Sign-off of the lane partition of release 1.6: the metal-only ECO on release 1.4's routed lane
include = ["signoff/cae_lane_r16.impl.toml"]
name = "cae_lane_r16"

[vars]
lane = "build/r16/lane/flow/results/ihp-sg13g2/cae_lane/eco"

[files]
synth = "build/r16/lane/synth/cae_lane.v"
def = "$lane/6_final.def"
gds = "$lane/6_final.gds"

# Metal and via edits alone on release 1.4's routed lane: its cells in their places, its pins, its
# outline and its clock tree
[frozen]
start = "build/r14/lane/flow/results/ihp-sg13g2/cae_lane/base/6_final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
