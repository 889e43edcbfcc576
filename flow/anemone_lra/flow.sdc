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
# that hold repair reaches the shift paths too. Their setup matters only at
# the shift clock, so the budget leaves 800 ps for buffer trees that span
# the die.
set_input_delay {*}$core_edge -max 200 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]

# Scan enable into the fabric clock's flip-flops
# The bound on crossings from clk would take these paths as well, counted
# from the core clock's mean arrival once the tree is built, which leaves
# them no time. Like the other shift paths they get ten core periods.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]

# Core reset as a clk input
# The flow's check_setup counts the reset synchronizer's first stage, which
# only rst_n reaches, as unconstrained when the reset is bounded by its
# maximum delay alone. A zero input delay makes it a clk endpoint here; the
# mode files leave rst_n asynchronous, as sign-off wants.
set_input_delay -clock clk 0 [get_ports rst_n]

# Scan data and enables at the shift clock
# With scan_en free, the chains and the enable's tree are timed at the
# function clock, and their hops between the scan ports, the flip-flops of
# far segments and the tiles would draw setup repair that shift mode never
# needs. Their setup gets the ten core periods of a shift cycle; their hold
# stays at the same edge, so hold repair still reaches them. The scan
# flip-flops appear only after the floorplan, which reads this file again
# then. Proof that the function mode does not need these paths within one
# period: sign-off's equivalence check holds scan_en low, as the inserted
# ports' entry of the sign-off configuration says, and proves the routed
# netlist equal to the RTL, in which no scan input reaches a register or
# an output. Sign-off's shift mode times the same paths at the shift clock
# with no exception.
set scan_data [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet -hierarchical */SE] \
  [get_pins {u_tile_*/scan_in[*] u_tile_*/scan_en u_tile_*/test_mode}]]
set_multicycle_path 10 -setup -to $scan_data
set_multicycle_path 9 -hold -to $scan_data
set_multicycle_path 10 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 9 -hold -to [get_ports {scan_out[*]}]
