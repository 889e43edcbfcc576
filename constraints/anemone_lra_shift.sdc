# anemone_lra scan shift mode

# Shift clocks, 100 MHz on both
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test inputs held high
# Shift mode has scan_en and test_mode high for its whole length, so every
# register loads from its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/anemone_lra_common.sdc
