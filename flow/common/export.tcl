# Placed layout as DEF and netlists

read_db $env(EXPORT_DB)
write_def $env(EXPORT_DEF)
write_verilog -remove_cells {TAPCELL*} $env(EXPORT_NETLIST)

# Drop the scan outputs for the equivalence check
# The RTL ties them low, so they are compared only by the scan simulation.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL*} $env(EXPORT_EQ_NETLIST)
