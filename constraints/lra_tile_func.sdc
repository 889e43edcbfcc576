# lra_tile function mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test inputs held low
# Both are tied low in function mode, so the scan paths and the clock gates'
# test enables are not timed here. The shift mode times them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/lra_tile_common.sdc
