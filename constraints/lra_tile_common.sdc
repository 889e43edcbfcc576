# lra_tile boundary, both modes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the top
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Matrix word from dispatch
# A dispatch register in the spine launches at the tiles' mean arrival: 60 ps
# clock to output, then up to 300 um of repeated M5 and M6 wire to the far
# tile, about 80 ps a 100 um stage at SS, so 300 ps, and 320 ps with the late
# derate. The earliest arrival is taken as the mean clock arrival itself, so
# the tile holds its own inputs.
set_input_delay {*}$outside -max 320 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]

# Result grant from collect
# The grant register of collect reaches every tile over the same length of
# repeated wire as the matrix word, so it gets the same budget.
set_input_delay {*}$outside -max 320 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Reset from the top's reset synchronizer
# The synchronized reset is a register in the spine with a repeated tree to
# the eight tiles, so it is budgeted as the matrix word.
set_input_delay {*}$outside -max 320 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan input from the top's chain segment
# The last register of the top's segment on a chain sits in the spine, so the
# wire is the same as for the matrix word.
set_input_delay {*}$outside -max 320 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# Result word and handshakes to collect
# Up to 300 um of repeated wire to the spine (240 ps), the AND of the grant
# (35 ps), an OR across the eight tiles in two levels (80 ps) and the setup of
# the collect register (30 ps) make 385 ps, and 400 ps with the late derate.
# The same holds for in_ready into dispatch. The shortest outside path is
# taken as zero.
set_output_delay {*}$outside -max 400 [get_ports {out_valid out_data[*] in_ready}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*] in_ready}]

# Scan output to the top's chain
# The next chain register of the top sits in the spine, as for the results.
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
