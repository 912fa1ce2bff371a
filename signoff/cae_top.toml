# Sign-off of the top level
include = ["signoff/cae_top.limits.toml", "signoff/cae_top.impl.toml"]
design = "designs/cae_top.json"
