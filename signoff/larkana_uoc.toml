include = ["signoff/larkana_uoc.limits.toml", "signoff/power_sources.toml", "signoff/larkana_uoc_block.toml"]
design = "design.json"

[files]
synth = "build/synth/larkana_uoc.v"
def = "build/final/larkana_uoc.def"
gds = "build/final/larkana_uoc.gds"

# The feed points follow the layout, so the committed copy must be the one the flow last wrote
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/results/asap7/larkana_uoc/base/power_sources.toml"
