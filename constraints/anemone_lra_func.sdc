# anemone_lra function mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test inputs held low
# Both are tied low in function mode, so the scan paths and the clock gates'
# test enables are timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/anemone_lra_common.sdc

# Scan inputs of the top and of the tiles
# With scan_en held low no flip-flop takes its scan input, which the sign-off
# equivalence checks of the layout against the RTL prove with scan_en at 0,
# the tile's at its own level. The shift mode times these paths at the shift
# clock, and their hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_pins {u_tile_*/scan_in[*]}]
# The same paths when both levels are read flat: the tile's pins are then
# hierarchical, and the paths end at the tile's first scan flip-flops.
set_false_path -setup -through [get_pins {u_tile_*/scan_in[*]}]
