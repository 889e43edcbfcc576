# Timing of a placed layout

foreach lib $env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $env(REPORT_DB)
read_sdc $env(REPORT_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary figures
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths, one for each endpoint
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
