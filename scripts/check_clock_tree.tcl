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

report_pending $pending
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
