# Sign-off of the top level, release 1.0
include = ["signoff/cae_top.limits.toml", "signoff/cae_top.common.toml", "signoff/cae_top.status_levels.toml", "signoff/cae_top.impl.toml"]
design = "designs/cae_top.json"

[files]
synth = "build/cae_top/synth/cae_top.v"
def = "build/cae_top/flow/results/ihp-sg13g2/cae_top/base/6_final.def"
gds = "build/cae_top/flow/results/ihp-sg13g2/cae_top/base/6_final.gds"

# The testbench's own fault input: the beat cut short by a core reset is dropped
[[fault]]
patch = "tests/faults/bench_cut_beat_dropped.patch"
fails = "bench:run/test=core_reset"
