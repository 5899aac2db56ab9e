include = "signoff/dep_core.limits.toml"
name = "dep_core-$variant"
design = "design.json"

[vars]
variant = "base"
