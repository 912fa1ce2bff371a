# Sign-off of the top level, release 1.2: release 1.1's function laid out again on release 1.0's
# floorplan, with the strip taps clocked on purpose in place of per-bit hold cells
include = ["signoff/cae_top.limits.toml", "signoff/cae_top.common.toml", "signoff/cae_top.status_levels.toml", "signoff/cae_top.impl.toml"]
design = "designs/cae_top_r12.json"

[files]
synth = "build/eco/synth/cae_top.v"
def = "build/r12/flow/results/ihp-sg13g2/cae_top/base/6_final.def"
gds = "build/r12/flow/results/ihp-sg13g2/cae_top/base/6_final.gds"

# The chip sees release 1.0's outline and pins, in the same order
[frozen]
start = "build/cae_top/flow/results/ihp-sg13g2/cae_top/base/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Targets of release 1.2 against release 1.1 (run 011: 307,265 um2, 78.55 mW, 2.41 ns)
[[goal]]
figure = "cell_area_um2"
max = 296000

# 5% under release 1.1 on the sustained workload
[[goal]]
figure = "power_mw"
max = 74.6

# Mean arrival of the top's registers at the slow corner
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
max = 2.0

# Fault inputs of the testbench that releases 1.1 and 1.2 share
[[fault]]
patch = "tests/faults/eco_mask_ignored.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/eco_cut_beat_dropped.patch"
fails = "bench:run/test=core_reset"
