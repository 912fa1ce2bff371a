# Sign-off of the lane partition
include = ["signoff/cae_lane.limits.toml", "signoff/cae_lane.impl.toml"]
design = "designs/cae_lane.json"
