# Hand-off SDC against sign-off's slack

source [file join [file dirname [info script]] flat_levels.tcl]

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE func]
set corner [setting HANDOFF_CORNER SS]
set kind [setting HANDOFF_KIND setup]
set libs [setting HANDOFF_LIBS]
set netlist [setting HANDOFF_NETLIST]
set spef [setting HANDOFF_SPEF]
set sdc [setting HANDOFF_SDC]
set report [setting HANDOFF_REPORT]
set tolerance [setting HANDOFF_TOLERANCE 1.0]

# Every driver with a load carries parasitics
# Unread inputs and open outputs have none. Any other gap means that the SPEF
# is cut or belongs to another netlist.
proc require_parasitics {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> none partial]} {
        give_up "cannot read the parasitic annotation report"
    }
    set section ""
    set loaded {}
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
            set section [expr {$part eq "" ? "none" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section ne "none"} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $name
        }
    }
    puts "unannotated drivers: $none, of which with a load: [llength $loaded]; partly annotated: $partial"
    if {[llength $loaded] > 0} {
        give_up "[llength $loaded] loaded nets have no parasitics, such as [lindex $loaded 0]"
    }
    if {$partial > 0} {
        give_up "$partial nets are partly annotated"
    }
}

puts "== $kind of $level in mode $mode at $corner, on [file tail $sdc]"

# Refuse to run on missing files
if {[llength $libs] == 0} {
    give_up "no Liberty files for $corner"
}
if {$kind ni {setup hold}} {
    give_up "HANDOFF_KIND is $kind, not setup or hold"
}
require_files [list $netlist $spef $sdc $report {*}$libs]
require_numbers {HANDOFF_TOLERANCE}

# Refuse an SDC that needs more than itself
# The hand-off SDC must read in any timer, so it may source no file, such as
# the sign-off helper that the committed constraints take their budgets from.
set stream [open $sdc]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s.*$} $text line] || [regexp -line {^.*/opt/signoff.*$} $text line]} {
    give_up "$sdc reads another file: $line"
}

# Sign-off's figure of the same mode and corner
set key ${kind}_slack_${mode}_${corner}_ns
set stream [open $report]
set text [read $stream]
close $stream
set start [string first {"figures":} $text]
if {$start < 0 || ![regexp -start $start [format {"%s":\s*([-+0-9.eE]+)} $key] $text -> value]
        || ![string is double -strict $value]} {
    give_up "$report has no figure $key"
}
set signed [expr {1000.0 * $value}]

# Read the views as an integrator would
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read $sdc: $message"
}
read_spef_or_give_up $spef
require_parasitics

# Worst slack here against sign-off's
set slack [sta::worst_slack [expr {$kind eq "setup" ? "-max" : "-min"}]]
if {![string is double -strict $slack] || abs($slack) > 1e6} {
    give_up "no $kind slack ($slack): nothing is timed"
}
set difference [expr {$slack - $signed}]
puts [format "FIGURE handoff_%s_slack_%s_%s_%s_ps %.3f" $kind $level $mode $corner $slack]
puts [format "%s slack %.3f ps, sign-off %.3f ps (%s), %+.3f ps from it" \
    $kind $slack $signed $key $difference]
if {abs($difference) > $tolerance} {
    puts [format "FAIL: %s slack of %s in mode %s at %s differs from sign-off's by %+.3f ps, more than %s ps" \
        $kind $level $mode $corner $difference $tolerance]
    report_pending [list [list handoff_${kind}_${level}_${mode}_$corner \
        [format "%.3f ps on the hand-off SDC against %.3f ps in sign-off" $slack $signed]]]
    puts "0 passed, 1 failed"
    exit 1
}
puts "ok: within $tolerance ps of sign-off"
puts "1 passed, 0 failed"
