include = "signoff/snook_sod.limits.toml"
design = "designs/snook_sod.json"
