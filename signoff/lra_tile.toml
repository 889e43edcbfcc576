include = "signoff/lra_tile.limits.toml"
design = "designs/lra_tile.json"

[files]
synth = "build/lra_tile/synth/lra_tile.v"
def = "build/lra_tile/lra_tile.final.def"
gds = "build/lra_tile/lra_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/lra_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lra_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the tile, derived from the top's floorplan in the tile's
# constraints: dispatch and collect registers sit in the spine, so the tile
# keeps 680 ps of each input cycle and 600 ps of each output cycle
[[timing.port]]
name = ["in_valid", "in_data", "out_ready", "rst_n", "scan_in*"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["out_valid", "out_data", "in_ready", "scan_out*"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
