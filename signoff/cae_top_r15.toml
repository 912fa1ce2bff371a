# Sign-off of release 1.5: the metal-only ECO on release 1.4's routed top
# The kit's extra DRC rules run as at a release here and in a run of their own
# (signoff/cae_top_r15_extra_rules.toml, make r15-extra-rules).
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
extra_rules = false

# Metal and via edits alone on release 1.4's routed top: its cells in their places, its pins and
# their order, its outline and its clock tree
[frozen]
start = "build/r14/top/flow/results/ihp-sg13g2/cae_top/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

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

# Fault inputs of release 1.5's testbench, on the patched copy in the build folder
[[fault]]
patch = "tests/faults/r15_masked_clear_wins.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r15_masked_no_ring_reset.patch"
fails = "bench:run/test=ring_reset"
