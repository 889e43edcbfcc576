# lra_tile: the specification's limits for one LLL tile, a hardened partition placed eight times

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 27,000 instances
cells = 54000

[limits]
# 3% of 0.7 V at 1.25 times peak power is 2.4% at peak; the tile's share, pins to cells
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Interval between results with every matrix offered at once, at 4 multipliers per rotation cell
[[goal]]
figure = "bench_tile_interval_cycles"
max = 152

# Outline at RTL freeze: 171.72 x 85.86 um, the 2:1 die that holds the routed tile at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 14750
