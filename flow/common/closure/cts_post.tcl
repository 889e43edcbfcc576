# Repair on the built tree

# Read the constraints again
# The port budgets take the mean clock arrival from the tree.
set ::clock_tree_built 1
source $::env(CLOSURE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the tree before repair
file mkdir $::env(CLOSURE_REPORTS)
set report $::env(CLOSURE_REPORTS)/cts_tree.rpt
report_clock_skew -setup > $report
report_clock_latency >> $report
report_clock_skew -hold >> $report

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing after repair
set report $::env(CLOSURE_REPORTS)/cts_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
