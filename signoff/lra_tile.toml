include = ["signoff/lra_tile.limits.toml", "signoff/lra_tile_feeds.toml"]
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

# Branches of the tile that no input reaches
[[coverage.exclude]]
module = "lra_tile_load"
text = ["if (step != 5'd31)"]
reason = "a load ends by step 26, so its step count never reaches the stop at 31"

[[coverage.exclude]]
module = "lra_tile_load"
text = ["writing && clamp"]
reason = "a gain is the truncated reciprocal of a diagonal of at least 1, so every part of U fits in 26 bits and the load never clamps"

[[coverage.exclude]]
module = "lra_tile_phase"
text = ["zero_pivots == 4'd15"]
reason = "a matrix has at most four zero pivots at the load and nine swaps, so its count stops at 13"

[[coverage.exclude]]
module = "lra_tile_unload"
text = ["diagonal_shift <= 0", "diagonal_shift > 13'sd19", "if (shift_left)", "if (shift_out)"]
reason = "nonzero weights stay between 1 and 2^26, so s lies between 1 and 2^13 and every shift stays within its range"
