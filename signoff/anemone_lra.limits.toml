# anemone_lra: the specification's limits for the top level

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 19,000 instances of the top's own logic
cells = 38000

[limits]
# 3% of 0.7 V at 1.25 times peak power is 2.4% at peak; the top's share, bumps to tile pins
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x128 = 3.0

[timing]
# Longest bound on a crossing between clk and hclk or from an asynchronous input: one core period
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Matrix and result streams: 450 ps into every input, 500 ps after every output
[[timing.port]]
name = ["mat_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# AHB-Lite: 1,100 ps each way
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Boundary conditions of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload: one matrix accepted every 19 cycles, at 4 multipliers per rotation cell
[[goal]]
figure = "bench_matrix_interval_cycles"
max = 19.0

# Outline at RTL freeze: 855 x 315 um, two rows of four tiles around the spine, SRAM columns at both ends
[[goal]]
figure = "die_area_um2"
max = 269400
