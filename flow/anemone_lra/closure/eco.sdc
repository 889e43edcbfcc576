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
