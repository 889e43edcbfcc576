# Clock insertion and skew across the tiles

proc setting {name {default ""}} {
    global env
    if {[info exists env($name)] && $env($name) ne ""} {
        return $env($name)
    }
    return $default
}

set corner [setting CLOCK_CORNER SS]
set top [setting CLOCK_TOP anemone_lra]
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

# Refuse to run on missing views
set missing {}
foreach file [list {*}[setting CLOCK_LIBS] $top_netlist $top_spef [setting CLOCK_SDC]] {
    if {$file eq "" || ![file exists $file]} {
        lappend missing [expr {$file eq "" ? "a file name" : $file}]
    }
}
if {$block_instances ne ""} {
    foreach file [list $block_netlist $block_spef] {
        if {$file eq "" || ![file exists $file]} {
            lappend missing [expr {$file eq "" ? "a block view" : $file}]
        }
    }
}
if {[llength [setting CLOCK_LIBS]] == 0} {
    lappend missing "Liberty of corner $corner"
}
if {[llength $missing] > 0} {
    puts "FAIL: cannot run: missing [join [lsort -unique $missing] {, }]"
    puts "0 passed, 1 failed"
    exit 1
}

# Read the levels and link the top
puts "== clock tree of $top at $corner"
foreach lib [setting CLOCK_LIBS] {
    read_liberty $lib
}
if {$block_instances ne ""} {
    read_verilog $block_netlist
}
read_verilog $top_netlist
link_design $top

# Read the constraints and the parasitics of every level
# The SPEF is read after the SDC, because a load set later is timed
# without its parasitics.
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]
read_spef $top_spef
foreach instance $block_instances {
    read_spef -path $instance $block_spef
}

# Collect the clock pins of the counted registers
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match $registers [get_full_name $pin]]} {
        lappend pins $pin
    }
}
puts "[llength $pins] register clock pins match $registers"
if {[llength $pins] == 0} {
    puts "FAIL: cannot run: no register clock pin matches $registers"
    puts "0 passed, 1 failed"
    exit 1
}

# Arrival of the rising clock edge at each pin
proc arrivals {pins property} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || $value > 1e6} {
            return -code error "[get_full_name $pin] has no clock arrival ($value)"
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
if {[catch {arrivals $pins arrival_max_rise} late]} {
    puts "FAIL: cannot run: $late"
    puts "0 passed, 1 failed"
    exit 1
}
lassign [lindex $late end] insertion latest
puts "latest register: $latest"
puts "FIGURE clock_insertion_${corner_key}_ps [format %.1f $insertion]"
if {$insertion_limit ne ""} {
    if {$insertion > $insertion_limit} {
        puts "FAIL: insertion [format %.1f $insertion] ps at $corner with a late derate of $late_derate is above $insertion_limit ps"
        incr failed
    } else {
        puts "ok: insertion [format %.1f $insertion] ps at $corner with a late derate of $late_derate, within $insertion_limit ps"
        incr passed
    }
}

# Skew without derate
unset_timing_derate
set latest_arrivals [arrivals $pins arrival_max_rise]
set earliest_arrivals [arrivals $pins arrival_min_rise]
lassign [lindex $latest_arrivals end] latest_value latest
lassign [lindex $earliest_arrivals 0] earliest_value earliest
set skew [expr {$latest_value - $earliest_value}]
puts "earliest register: $earliest ([format %.1f $earliest_value] ps)"
puts "latest register: $latest ([format %.1f $latest_value] ps)"
puts "FIGURE clock_skew_${corner_key}_ps [format %.1f $skew]"
if {$skew > $skew_limit} {
    puts "FAIL: skew [format %.1f $skew] ps at $corner is above $skew_limit ps"
    incr failed
} else {
    puts "ok: skew [format %.1f $skew] ps at $corner, within $skew_limit ps"
    incr passed
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
