include = "signoff/anemone_lra.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/anemone_lra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anemone_lra_shift.sdc"]

# Tile views: the stand-in made from the tile's floorplan until the tile's
# own timing views are written
[[macro]]
name = "lra_tile"
lef = "build/anemone_lra/tile_stub/lra_tile.lef"
lib = { slow = "build/anemone_lra/tile_stub/lra_tile_stub.lib", typical = "build/anemone_lra/tile_stub/lra_tile_stub.lib", fast = "build/anemone_lra/tile_stub/lra_tile_stub.lib" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Scan ports: 200 ps each way in both modes, because the chains are timed at
# the shift clock and the ports sit next to their first and last flops
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Stream and AHB budgets held in shift mode as in function mode
[[timing.port]]
name = ["mat_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
