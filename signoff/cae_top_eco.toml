# Sign-off of the top level, release 1.1: the ECO on release 1.0's routed top
include = ["signoff/cae_top.limits.toml", "signoff/cae_top.impl.toml"]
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
