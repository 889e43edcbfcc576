include = "signoff/anemone_lra.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/anemone_lra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anemone_lra_shift.sdc"]

[files]
synth = "build/anemone_lra/synth/anemone_lra.v"
def = "build/anemone_lra/anemone_lra.final.def"
gds = "build/anemone_lra/anemone_lra.gds"

# Tile views, written from the routed tile one corner a session
[[macro]]
name = "lra_tile"
lef = "build/lra_tile/views/lra_tile.lef"
gds = "build/lra_tile/lra_tile.gds"
lib = { slow = "build/lra_tile/views/lra_tile_slow.lib", typical = "build/lra_tile/views/lra_tile_typical.lib", fast = "build/lra_tile/views/lra_tile_fast.lib" }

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
