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

# Take the scan controls off the ports in the shift mode
# OpenSTA passes no rising edge through the kit's ICG cell while its SE pin
# is held at 1, so it would leave every register behind a clock gate untimed,
# and every port whose budget counts from such a register. The shift mode's
# constants therefore move from the ports to the loads that take them as a
# control: the SE pins of the scan flip-flops and the blocks' own pins of the
# same names. The gates' SE pins then see the controls only through logic.
set stream [open $::env(HANDOFF_SIGNOFF_SDC)]
set text [read $stream]
close $stream
set held {}
foreach port {scan_en test_mode} {
    set line "set_case_analysis 1 \[get_ports {$port}\]"
    if {[string first $line $text] >= 0} {
        lappend held $port
        set text [string map [list $line "# $port is held at its loads"] $text]
    }
}
set source $::env(HANDOFF_SIGNOFF_SDC)
if {[llength $held] > 0} {
    set source $::env(HANDOFF_SDC).ports
    set stream [open $source w]
    puts -nonewline $stream $text
    close $stream
}

# Read sign-off's constraints in ns and write them in ps
# Sign-off writes its SDC in ns and fF, but a timer that reads the ASAP7
# Liberty first works in ps, and would read that SDC 1000 times too fast.
set_cmd_units -time ns -capacitance fF
if {[catch {read_sdc $source} message]} {
    give_up "cannot read $source: $message"
}
set_cmd_units -time ps -capacitance fF

# Hold the scan controls at their loads
if {[llength $held] > 0} {
    file delete $source
    set loads [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
        -filter "lib_pin_name == SE"]
    if {[llength $loads] == 0} {
        give_up "[join $held { and }] are held in $::env(HANDOFF_SIGNOFF_SDC), but no scan flip-flop has an SE pin"
    }
    foreach port $held {
        lappend loads {*}[get_pins -quiet -hierarchical */$port]
    }
    set_case_analysis 1 $loads
    puts "held [join $held { and }] at 1 on [llength $loads] pins in place of the ports"
}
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
