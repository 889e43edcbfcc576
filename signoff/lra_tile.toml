include = "signoff/lra_tile.limits.toml"
design = "designs/lra_tile.json"
