# Sign-off SDC in the kit's units

proc give_up {reason} {
    puts "FAIL: $reason"
    exit 1
}

# Read the cells and the netlist
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $::env(HANDOFF_TOP)]} {
    give_up "cannot link $::env(HANDOFF_TOP)"
}

# Read sign-off's constraints in ns and write them in ps
# Sign-off writes its SDC in ns and fF, but a timer that reads the ASAP7
# Liberty first works in ps, and would read that SDC 1000 times too fast.
set_cmd_units -time ns -capacitance fF
if {[catch {read_sdc $::env(HANDOFF_SIGNOFF_SDC)} message]} {
    give_up "cannot read $::env(HANDOFF_SIGNOFF_SDC): $message"
}
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

# State the units at the top of the file
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
set stream [open $::env(HANDOFF_SDC) w]
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $text
close $stream
puts "wrote $::env(HANDOFF_SDC) in ps and fF"
