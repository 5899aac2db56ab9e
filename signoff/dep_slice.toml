include = "signoff/dep_slice.limits.toml"
name = "dep_slice-$variant"
design = "designs/dep_slice.json"

[vars]
variant = "base"
