# Flat timing across the levels

source [file join [file dirname [info script]] flat_levels.tcl]

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top [setting FLAT_TOP anemone_lra]
set libs [setting FLAT_LIBS]
set sdc [setting FLAT_SDC]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set block_netlist [setting FLAT_BLOCK_NETLIST]
set block_spef [setting FLAT_BLOCK_SPEF]
set block_instances [setting FLAT_BLOCK_INSTANCES]
set report [setting FLAT_REPORT]
set shown_endpoints [setting FLAT_ENDPOINTS 20]
set passed 0
set failed 0
set pending {}

# Refuse to run on missing views
if {[llength $libs] == 0} {
    give_up "no Liberty files for $corner"
}
set needed [list $sdc $top_netlist $top_spef {*}$libs]
if {[llength $block_instances] > 0} {
    lappend needed $block_netlist $block_spef
}
if {$report ne "none"} {
    lappend needed $report
}
require_files $needed
require_numbers {FLAT_ENDPOINTS}

# Read both levels
puts "== $top flat in mode $mode at $corner"
read_levels $top $libs $sdc $top_netlist $top_spef $block_netlist $block_spef $block_instances
check_annotation

# Failing endpoints of one kind of check, by the level they lie in
# Further arguments of report_checks narrow the paths, such as -from.
proc failing {kind args} {
    global block_instances shown_endpoints
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    with_output_to_variable text {
        report_checks -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2 {*}$args
    }
    set count 0
    set where [dict create]
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$|^(min|max)_delay/|^\s+Required|^Endpoint|^-+$|^No paths found} $line]} {
            continue
        }
        if {![regexp {^(\S+) (?:\(\S+\) +)?(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> endpoint required actual slack verdict]} {
            give_up "cannot read the line '$line' of the $kind report"
        }
        if {$verdict eq "MET"} {
            continue
        }
        incr count
        set level $::top
        foreach instance $block_instances {
            if {[string match $instance/* $endpoint]} {
                set level $instance
            }
        }
        dict incr where $level
        lappend lines [list $slack $endpoint]
    }
    if {$count > 0} {
        puts "$count $kind endpoints fail: [join [lmap {level number} $where {list $level $number}] {, }]"
        foreach entry [lrange [lsort -real -index 0 $lines] 0 [expr {$shown_endpoints - 1}]] {
            puts [format "   %8.2f ps  %s" {*}$entry]
        }
    }
    return [list $count [lindex [lsort -real -index 0 $lines] 0 1]]
}

# Slack that the top's own sign-off found on the tile's Liberty view
proc signoff_slack {kind} {
    global report mode corner
    if {$report eq "none"} {
        return ""
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set key ${kind}_slack_${mode}_${corner}_ns
    if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
        give_up "$report has no figure $key"
    }
    return [expr {1000.0 * $value}]
}

# Paths from and to the top's ports, shown and set aside
# Port budgets count from the mean clock arrival at the registers that the
# design holds (the sign-off helper's at_mean_arrival). Sign-off reads each
# tile as a macro, so its mean is over the top's own registers; read flat,
# the mean takes in the 53,664 registers of the tiles too, which moves every
# port budget by the difference of the two means. The port paths are then
# judged against another reference than the constraints mean, so sign-off
# judges them, and here they are listed and then left out.
foreach kind {setup hold} {
    foreach {side narrowing} [list "from the inputs" [list -from [all_inputs]] "to the outputs" [list -to [all_outputs]]] {
        lassign [failing $kind {*}$narrowing] count worst
        puts "$kind of the port paths $side: $count failing, not judged here"
    }
}
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# Worst setup and hold slack, register to register
foreach kind {setup hold} {
    set slack [sta::worst_slack [expr {$kind eq "setup" ? "-max" : "-min"}]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        give_up "no $kind slack ($slack): nothing is timed"
    }
    set shown [format %.1f $slack]
    puts "FIGURE flat_${kind}_slack_${mode}_${corner}_ps $shown"
    set compared [signoff_slack $kind]
    if {$compared ne ""} {
        puts [format "%s slack of the top's own sign-off, on the tile's view: %.1f ps (flat %+.1f ps from it)" \
            $kind $compared [expr {$slack - $compared}]]
    }
    lassign [failing $kind] count worst
    if {$slack < 0} {
        puts "FAIL: $kind slack $shown ps in mode $mode at $corner"
        lappend pending [list flat_${kind}_${mode}_$corner "$shown ps flat at $corner, $count endpoints, worst $worst"]
        incr failed
    } else {
        puts "ok: $kind slack $shown ps in mode $mode at $corner"
        incr passed
    }
}

report_pending $pending
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
