include = "signoff/snook_tile.limits.toml"
design = "designs/snook_tile.json"
