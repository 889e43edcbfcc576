# Timing repair on the routed database, before filler cells

# Read both corners, with the macros' views of each
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_DB)
source $::env(ECO_RC)

# Read the constraints on the built tree
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(ECO_THREADS)
set_dont_use $::env(ECO_DONT_USE)

# Report before the repair
# The extraction reaches timing only with -for_timing; without it the report
# before the repair read the wires as absent.
set rules $::env(ECO_RCX)
extract_parasitics -ext_model_file $rules -for_timing
puts "== before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Price of area against period
# A level's ECO_AREA_PER_PERIOD, in percent of area for 1% of the period,
# lets the repair spend area where the core has room; it also closes the
# ends within reach when the worst one stays open (set_opt_config of laypnr).
set extra {}
if {$::env(ECO_AREA_PER_PERIOD) ne ""} {
    set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD) -close_reachable 1
    # More rounds, and at the end of a narrow miss shorter late nets and
    # later clocks at late registers
    set extra [list -more_rounds -all_gains]
}

# Repair setup, hold and limits on extracted wires, routing each round
# A level's ECO_ROUNDS sets the rounds of repair before the extra ones (3 by
# default).
if {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne ""} {
    lappend extra -rounds $::env(ECO_ROUNDS)
}
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $rules] {*}$extra

# Threshold recovery on the repaired wires, where the level's eco.mk asks
# for it
extract_parasitics -ext_model_file $rules -for_timing
if {[info exists ::env(ECO_VT_RECOVER)] && $::env(ECO_VT_RECOVER) ne ""} {
    source $::env(ECO_VT_RECOVER)
}

# Port registers' own clock buffers on the routed wires, where the level's
# eco.mk asks for it
if {[info exists ::env(ECO_BALANCE_PS)] && $::env(ECO_BALANCE_PS) ne ""} {
    source tools/eco_port_balance.tcl
}

# Report after the repair
puts "== after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
if {[check_placement] > 0} {
    error "placement is not legal after the repair"
}
write_db $::env(ECO_DB)
