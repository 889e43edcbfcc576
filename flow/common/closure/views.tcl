# Timing view of a routed partition at one corner

read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

# Read the function mode without input drivers
# The view writer counts a port's driving cell into every arc, which would
# make the top read each arc about 25 ps slower and hold that much better.
rename set_driving_cell set_driving_cell_of_the_constraints
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_of_the_constraints set_driving_cell

# Time on the routed wires with the clock tree
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the view
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
