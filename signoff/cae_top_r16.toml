# Sign-off of release 1.6: the ECO on release 1.5's routed top
# The kit's extra DRC rules run in a run of their own (signoff/cae_top_r16_extra_rules.toml,
# make r16-extra-rules).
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
extra_rules = false

# The ECO starts from release 1.5's routed top: pins, their order and the outline are kept, and
# the goals below hold every start cell in its place but for the buffers that the ECO takes out
# (the placement table would count those as changes)
[frozen]
start = "build/r15/top/flow/results/ihp-sg13g2/cae_top/eco/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Targets of the ECO on the frozen figures
# No start cell moves or changes size. The five buffers that fed only the synchronizer inputs and
# the sequencer pins that the ECO takes over go with those loads, and so do the nine leaf buffers
# of the core reset tree that fed only the lanes' status registers. The logic synthesized alone
# is 199 cells, its taps of 34 nets, 3 ports and 13 scan enable nets add 50, and the repair
# buffers wires of up to 2.4 mm between the lanes' status registers, the synchronizer's registers
# and the sequencer (169 cells, with 36 of the logic's taken out, 382 in all, in run 030).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 500

# Fault inputs of release 1.6's testbench, on the patched copy in the build folder
[[fault]]
patch = "tests/faults/r16_end_age_any_end.patch"
fails = "bench:run/test=late_fill"

[[fault]]
patch = "tests/faults/r16_held_core_reset.patch"
fails = "bench:run/test=reset_min,seed=7,verilator+rand+reset+2"
