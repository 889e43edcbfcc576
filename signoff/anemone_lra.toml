include = "signoff/anemone_lra.limits.toml"
design = "design.json"
# The top has 235,000 instances: its routing check reads the layout window by
# window, and each tool gets four times its usual time before it counts as failed.
patience = 4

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

# Scan chains
# The chains are stitched after the first global placement, through the
# tiles' scan ports, which the synthesized netlist ties low. In the function
# mode the tiles ignore their scan inputs, so these are held low for the
# comparison.
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, through the tiles' scan ports"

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

# SRAM chip-enable checks
# The checks are bound to the macros inside the design, which the design's
# own testbench may not reach because it also runs on netlists, so they
# stand in a testbench of their own that runs the main one inside it.
[[extra_bench]]
top = "anemone_lra_sram_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/anemone_lra_tb.sv", "tb/anemone_lra_sram_tb.sv"]
plusargs = ["+test=workload", "+test=backpressure", "+test=stall"]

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

# Inputs that the registers never read
# Every transfer is taken on htrans[1] alone, since a slave with single-cycle
# responses treats SEQ and NONSEQ alike, and the widest register (delta) has
# ten bits, so write data above bit 9 is dropped.
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite transfers are told by htrans[1] alone, and no register is wider than ten bits"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.ready_seen", "u_ahb_regs.status_req", "u_cfg_core.cfg_ack", "u_cfg_core.core_ready", "u_status_core.status_ack"]
reason = "requests and acknowledges of the four-phase configuration and status handshakes, and the core-ready bit, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_data"]
to = ["u_cfg_core.pending_data"]
reason = "the configuration word is held from the request until its acknowledge, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_core.snapshot"]
to = ["u_ahb_regs.matrices_in", "u_ahb_regs.results_out", "u_ahb_regs.saturations", "u_ahb_regs.zero_pivots"]
reason = "the status snapshot is held while the status request is up, and the fabric side takes it on the synchronized acknowledge"

# Fabric reset into the core
# hresetn masks the fabric side's requests and ready acknowledge on their way
# to the core, so that a fabric side whose hclk is stopped shows no power-up
# state to the core while hresetn is low.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cfg_core.u_req_sync.meta", "u_cfg_core.u_seen_sync.meta", "u_status_core.u_req_sync.meta"]
modes = ["func"]
reason = "masks cfg_req, status_req and ready_seen into the core's synchronizers; its fall may land at any clk edge, and its rise changes no masked signal because the masked flip-flops are then at their reset values"

# Core reset
# rst_n is asserted at any time and reaches the core's flip-flops through the
# AND with the reset synchronizer's output, so that mat_ready and res_valid
# fall in the cycle of the assertion. These paths are bounded by one core
# period with no hold check, so a flip-flop can take the assertion an edge
# late. The reset is held low for at least three clk cycles, and the release
# comes through the two-flop synchronizer alone.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously through the AND of the reset synchronizer, released through its two flip-flops; a flip-flop that misses the first edge of an assertion takes it at the next, since the reset is held low for at least three clk cycles; it also masks cfg_ack, status_ack and core_ready into the fabric side's synchronizers, whose release changes no masked signal"
