# Sign-off of the top level of release 1.4
# The kit's extra DRC rules take over half an hour on this top, so they run as at a release here and
# in a run of their own (signoff/cae_top_r14_extra_rules.toml, make r14-extra-rules).
include = ["signoff/cae_top_r14.impl.toml"]
name = "cae_top_r14"

[vars]
lane = "build/r14/lane/flow/results/ihp-sg13g2/cae_lane/base"
top = "build/r14/top/flow/results/ihp-sg13g2/cae_top/base"

[files]
synth = "build/r13/top/synth/cae_top.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[decks]
extra_rules = false

# The chip sees release 1.0's outline and pins, in the same order
[frozen]
start = "build/cae_top/flow/results/ihp-sg13g2/cae_top/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
