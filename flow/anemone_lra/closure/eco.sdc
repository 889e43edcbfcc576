# anemone_lra constraints of the timing repair on the routed database

source flow/anemone_lra/flow.sdc

# Scan outputs at one core period
# Sign-off's function mode times the scan outputs, which the last flip-flop
# of each chain drives, at one core period with the port budget of the
# common constraints. The flow's constraints give them the ten periods of a
# shift cycle, so that setup repair before routing keeps off the shift
# paths; the routed repair holds them to sign-off's period. In p17 two of
# them missed it by up to 8.3 ps, from the far tiles' scan outputs. An
# exception from the clock to the ports is more specific than the flow's,
# which names the ports alone, so these take its place. Chain 16's output
# belongs to hclk and keeps the flow's.
set_multicycle_path 1 -setup -from [get_clocks clk] -to [get_ports {scan_out[*]}]
set_multicycle_path 0 -hold -from [get_clocks clk] -to [get_ports {scan_out[*]}]

# Hold at the tiles' clock pins
# The repair's own extraction reads the clock trunk to the tile pins about
# 50 ps faster than sign-off's at FF: one trunk segment has 791 ohm and
# 40.6 fF there against 2,509 ohm and 25.2 fF in sign-off's SPEF, and the
# tile pins are clocked 182 to 185 ps after the port against 232 to 233 ps.
# Hold into the tiles is therefore read 50 ps too easy, and p28a missed it
# by 15.2 ps on 79 matrix inputs of u_tile_0 at FF.
# The hold uncertainty at those pins is the clock's 10 ps plus that 50 ps.
set_clock_uncertainty -hold 60 [get_pins {u_tile_*/clk}]
