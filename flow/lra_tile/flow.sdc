# lra_tile constraints for the flow

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

source constraints/lra_tile_common.sdc

# Test inputs left free
# The function mode holds scan_en and test_mode low, which hides the shift
# paths from repair. The flow times them at the function clock instead, so
# that hold repair reaches the shift paths too. Both come from test ports of
# the top through its own buffer trees, and half a period leaves the tile
# room for a tree of its own to every flip-flop and clock gate.
set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
