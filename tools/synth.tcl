# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# Libraries and technology
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_thread_count $env(SYNTH_THREADS)

# Sources
set options [list -top $top -ignore_assertions]
foreach dir $env(SYNTH_INCLUDES) {
    lappend options -include $dir
}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$env(SYNTH_FILES)

# Keep every register under its RTL name
# Sign-off pairs registers with the RTL by name, and a register that is equal
# or constant from reset on would otherwise be merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the modules that the floorplan places by name
# Their cells keep the path of their instance in the flat netlist, where
# otherwise only registers would show it.
if {[llength $env(SYNTH_KEEP)] > 0} {
    set_keep_hierarchy $env(SYNTH_KEEP)
}

# Ties and port buffers
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_port_buffer BUFx2_ASAP7_75t_L

# Wires of the kit
flow_source $env(SYNTH_WIRES)

# Constraints of the flow
set options {}
foreach dir $env(SYNTH_SDC_DIRS) {
    lappend options -read_dir $dir
}
read_sdc {*}$options $env(SYNTH_SDC)

# Leave out the rewrites that are hardest to prove
# Without -provable the tile's netlist stayed unproved against the RTL after
# 30 minutes (the unload multiplier's partial products); with it the proof
# takes under 5 minutes.
synthesize -effort $env(SYNTH_EFFORT) -provable -stages $out/stages

# Write the netlist and reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
