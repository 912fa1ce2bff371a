# Sign-off of the top level, release 1.1: the ECO on release 1.0's routed top
include = ["signoff/cae_top.limits.toml", "signoff/cae_top.common.toml", "signoff/cae_top.status_levels.toml", "signoff/cae_top.impl.toml"]
design = "designs/cae_top_eco.json"

[files]
synth = "build/eco/synth/cae_top.v"
def = "build/eco/flow/results/ihp-sg13g2/cae_top/eco/6_final.def"
gds = "build/eco/flow/results/ihp-sg13g2/cae_top/eco/6_final.gds"

# The ECO starts from release 1.0's routed top: pins, their order, the outline and every start
# cell's place are kept
[frozen]
start = "build/cae_top/flow/results/ihp-sg13g2/cae_top/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]

# Targets of the ECO on the frozen figures
# No start cell moves. The logic difference, synthesized alone, is 51 cells (make
# eco-difference), so the ECO adds at most twice that, taps and repair buffers included.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 102

# Measured on the first ECO build (run 011). About 830 of these nets are release 1.0's own: the
# west strip's global routing was full, so the router moved wires beside the ECO's new ones
# there to make room, and the frozen check counts each net whose wires changed.
[[goal]]
figure = "nets_rerouted"
max = 948

# Fault inputs of the testbench of release 1.1, on the patched copy in the build folder
[[fault]]
patch = "tests/faults/eco_mask_ignored.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/eco_cut_beat_dropped.patch"
fails = "bench:run/test=core_reset"
