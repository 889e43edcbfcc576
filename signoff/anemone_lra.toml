include = "signoff/anemone_lra.limits.toml"
design = "design.json"
