# anemone_lra boundary and crossings, both modes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs with a typical view only
# The fakeram macros have one Liberty view for every corner, so their delays
# take 10% each way instead of 5%, and their setup checks 10% more. An early
# derate on their checks would shrink the hold check, so there is none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Drivers and loads of the board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Matrix stream on the west edge
set_input_delay {*}$core_edge -max 450 [get_ports {mat_valid mat_data[*] mat_tag[*] mat_last}]
set_input_delay {*}$core_edge -min 0 [get_ports {mat_valid mat_data[*] mat_tag[*] mat_last}]
set_output_delay {*}$core_edge -max 500 [get_ports mat_ready]
set_output_delay {*}$core_edge -min 0 [get_ports mat_ready]

# Result stream on the east edge
set_output_delay {*}$core_edge -max 500 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$core_edge -max 450 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]

# AHB-Lite on the south edge
# hresetn is released in step with hclk, so it is an input of this group.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric_edge -max 1100 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1100 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {hreadyout hresp hrdata[*]}]

# Scan chains on the south edge
# Chains 0 to 15 shift on clk and chain 16 on hclk. A chain carries data only
# at the shift clock, so 200 ps each way is a budget for the tester, not for
# the function, and leaves the wires to the far tiles most of a core period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 200 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 200 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max 200 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_edge -max 200 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[16]}]

# Crossings between clk and hclk
# The two clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer or in a register that a synchronized handshake holds still,
# so its data needs only to arrive within one core period, whatever the
# clock trees do; hold between the domains means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Fabric reset into the core
# hresetn masks the fabric side's requests and ready acknowledge on their way
# into the core's synchronizers. Its fall may reach them at any clk edge, and
# its rise changes no masked signal, because the masked flip-flops are then at
# their reset values, so these paths carry no timing.
set_false_path -from [get_ports hresetn] -to [get_clocks clk]

# Core reset
# rst_n is asserted at any time and reaches the core's flip-flops through
# the AND of the reset synchronizer, which releases it two edges later, and it
# masks the core's acknowledges and ready bit into the fabric side. Its
# paths are bounded by one core period instead of a port budget, and have no
# hold check, because the release is timed by the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
