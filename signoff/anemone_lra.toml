include = "signoff/anemone_lra.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"
