# Clock insertion and skew

source [file join [file dirname [info script]] flat_levels.tcl]

set corner [setting CLOCK_CORNER SS]
set top [setting CLOCK_TOP anemone_lra]
set level [setting CLOCK_LEVEL $top]
set libs [setting CLOCK_LIBS]
set sdc [setting CLOCK_SDC]
set top_netlist [setting CLOCK_TOP_NETLIST]
set top_spef [setting CLOCK_TOP_SPEF]
set block_netlist [setting CLOCK_BLOCK_NETLIST]
set block_spef [setting CLOCK_BLOCK_SPEF]
set block_instances [setting CLOCK_BLOCK_INSTANCES]
set registers [setting CLOCK_REGISTERS {u_tile_*/*}]
set insertion_limit [setting CLOCK_INSERTION_MAX]
set skew_limit [setting CLOCK_SKEW_MAX 100]
set late_derate [setting CLOCK_LATE_DERATE 1.05]
set passed 0
set failed 0
set pending {}

# Refuse to run on missing views or limits
if {[llength $libs] == 0} {
    give_up "no Liberty files for $corner"
}
set needed [list $sdc $top_netlist $top_spef {*}$libs]
if {[llength $block_instances] > 0} {
    lappend needed $block_netlist $block_spef
}
require_files $needed
require_numbers {CLOCK_INSERTION_MAX CLOCK_SKEW_MAX CLOCK_LATE_DERATE}

# Read both levels
puts "== clock tree of $top at $corner"
read_levels $top $libs $sdc $top_netlist $top_spef $block_netlist $block_spef $block_instances
check_annotation

# Collect the clock pins of the counted registers
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match $registers [get_full_name $pin]]} {
        lappend pins $pin
    }
}
puts "[llength $pins] register clock pins match $registers"
if {[llength $pins] == 0} {
    give_up "no register clock pin matches $registers"
}
foreach instance $block_instances {
    set count [llength [lsearch -all -glob [lmap pin $pins {get_full_name $pin}] $instance/*]]
    puts "   $instance: $count"
    if {$count == 0} {
        give_up "no register of $instance is clocked"
    }
}

# Rising clock arrival at each pin, sorted
proc arrivals {pins property} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            give_up "[get_full_name $pin] has no clock arrival ($value)"
        }
        lappend values [list $value [get_full_name $pin]]
    }
    return [lsort -real -index 0 $values]
}

# Insertion with the late derate alone
set corner_key [string tolower $corner]
unset_timing_derate
set_timing_derate -late $late_derate -cell_delay
set_timing_derate -late $late_derate -net_delay
lassign [lindex [arrivals $pins arrival_max_rise] end] insertion latest
set shown [format %.1f $insertion]
puts "latest register with the derate: $latest"
puts "FIGURE clock_insertion_${corner_key}_ps $shown"
if {$insertion_limit eq ""} {
    puts "insertion at $corner is not judged"
} elseif {$insertion > $insertion_limit} {
    puts "FAIL: insertion $shown ps at $corner with a late derate of $late_derate is above $insertion_limit ps"
    lappend pending [list clock_insertion_$level \
        "$shown ps at $corner with a late derate of $late_derate, against $insertion_limit ps; latest $latest"]
    incr failed
} else {
    puts "ok: insertion $shown ps at $corner with a late derate of $late_derate, within $insertion_limit ps"
    incr passed
}

# Skew without derate
unset_timing_derate
lassign [lindex [arrivals $pins arrival_max_rise] end] latest_value latest
lassign [lindex [arrivals $pins arrival_min_rise] 0] earliest_value earliest
set skew [expr {$latest_value - $earliest_value}]
set shown [format %.1f $skew]
puts "earliest register: $earliest ([format %.1f $earliest_value] ps)"
puts "latest register: $latest ([format %.1f $latest_value] ps)"
puts "FIGURE clock_skew_${corner_key}_ps $shown"
if {$skew > $skew_limit} {
    puts "FAIL: skew $shown ps at $corner is above $skew_limit ps"
    lappend pending [list clock_skew_${level}_$corner \
        "$shown ps at $corner against $skew_limit ps; earliest $earliest, latest $latest"]
    incr failed
} else {
    puts "ok: skew $shown ps at $corner, within $skew_limit ps"
    incr passed
}

# Arrival at the tiles' clock pins, without derate
# The plan budgets 300 ps from the port to the tile pins at SS, and 40 ps of
# spread among them at every corner. CLOCK_TILE_PINS names the pins.
set tile_pin_pattern [setting CLOCK_TILE_PINS]
if {$tile_pin_pattern ne ""} {
    require_numbers {CLOCK_TILE_PIN_SPREAD_MAX}
    set tile_pins [get_pins -quiet $tile_pin_pattern]
    if {[llength $tile_pins] != [llength $block_instances]} {
        give_up "[llength $tile_pins] pins match $tile_pin_pattern, for [llength $block_instances] tiles"
    }
    set values [arrivals $tile_pins arrival_max_rise]
    lassign [lindex $values end] latest_value latest
    lassign [lindex [arrivals $tile_pins arrival_min_rise] 0] earliest_value earliest
    foreach entry $values {
        puts "   [lindex $entry 1]: [format %.1f [lindex $entry 0]] ps"
    }
    set shown [format %.1f $latest_value]
    puts "FIGURE clock_tile_pin_${corner_key}_ps $shown"
    set tile_pin_limit [setting CLOCK_TILE_PIN_MAX]
    if {$tile_pin_limit eq ""} {
        puts "arrival at the tile pins at $corner is not judged"
    } elseif {![string is double -strict $tile_pin_limit]} {
        give_up "CLOCK_TILE_PIN_MAX is not a number: $tile_pin_limit"
    } elseif {$latest_value > $tile_pin_limit} {
        puts "FAIL: the clock reaches $latest at $shown ps at $corner, above $tile_pin_limit ps"
        lappend pending [list clock_tile_pins \
            "$shown ps at $corner at $latest, against $tile_pin_limit ps from the port to the tile pins"]
        incr failed
    } else {
        puts "ok: the clock reaches every tile pin within $shown ps at $corner, within $tile_pin_limit ps"
        incr passed
    }
    set spread [expr {$latest_value - $earliest_value}]
    set spread_limit [setting CLOCK_TILE_PIN_SPREAD_MAX]
    set shown [format %.1f $spread]
    puts "FIGURE clock_tile_pin_spread_${corner_key}_ps $shown"
    if {$spread > $spread_limit} {
        puts "FAIL: the tile pins' arrivals spread by $shown ps at $corner, above $spread_limit ps"
        lappend pending [list clock_tile_pin_spread_$corner "$shown ps at $corner against $spread_limit ps"]
        incr failed
    } else {
        puts "ok: the tile pins' arrivals spread by $shown ps at $corner, within $spread_limit ps"
        incr passed
    }
}

# Port registers at both ends, without derate
# The plan balances the registers that take the stream inputs (west) and
# drive the stream outputs (east) to within 30 ps of their mean arrival.
# CLOCK_PORT_INPUTS and CLOCK_PORT_OUTPUTS name the ports.
set port_inputs [setting CLOCK_PORT_INPUTS]
set port_outputs [setting CLOCK_PORT_OUTPUTS]
if {$port_inputs ne "" || $port_outputs ne ""} {
    require_numbers {CLOCK_PORT_BALANCE_MAX}
    set balance_limit [setting CLOCK_PORT_BALANCE_MAX]
    set port_clock_pins {}
    set ends {}
    if {$port_inputs ne ""} {
        lappend ends [list west [get_fanout -flat -endpoints_only -from [get_ports $port_inputs]]]
    }
    if {$port_outputs ne ""} {
        lappend ends [list east [get_fanin -flat -startpoints_only -to [get_ports $port_outputs]]]
    }
    foreach end $ends {
        lassign $end side found
        set count 0
        foreach pin $found {
            # Ports among them, such as a reset that gates an output, are
            # no registers.
            if {[catch {get_cells -quiet -of_objects $pin} instance] || $instance eq ""} {
                continue
            }
            foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock"] {
                dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
                incr count
            }
        }
        puts "$count register clock pins at the $side end"
        if {$count == 0} {
            give_up "no register takes or drives the ports at the $side end"
        }
    }
    set values [arrivals [dict values $port_clock_pins] arrival_max_rise]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $values {lindex $entry 0}]] / double([llength $values])}]
    lassign [lindex $values 0] earliest_value earliest
    lassign [lindex $values end] latest_value latest
    set deviation [expr {max($latest_value - $mean, $mean - $earliest_value)}]
    set shown [format %.1f $deviation]
    puts "port registers: mean [format %.1f $mean] ps, earliest $earliest ([format %.1f $earliest_value] ps),\
        latest $latest ([format %.1f $latest_value] ps)"
    puts "FIGURE clock_port_balance_${corner_key}_ps $shown"
    if {$deviation > $balance_limit} {
        puts "FAIL: a port register lies $shown ps from the mean at $corner, above $balance_limit ps"
        lappend pending [list clock_port_balance_$corner \
            "$shown ps from the mean of [format %.1f $mean] ps at $corner against $balance_limit ps;\
            earliest $earliest, latest $latest"]
        incr failed
    } else {
        puts "ok: every port register lies within $shown ps of the mean at $corner, within $balance_limit ps"
        incr passed
    }
}

report_pending $pending
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
