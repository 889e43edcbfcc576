# anemone_lra constraints for the flow

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

source constraints/anemone_lra_common.sdc

# Test inputs left free
# The function mode holds scan_en and test_mode low, which hides the shift
# paths from repair. The flow times them at the function clock instead, so
# that hold repair reaches the shift paths too. Half a period leaves room
# for their buffer trees across the die.
set_input_delay {*}$core_edge -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]
