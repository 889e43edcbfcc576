# SLVT share of a level

set limit [expr {[info exists env(CHECK_SLVT_MAX)] ? $env(CHECK_SLVT_MAX) : 25.0}]
proc give_up {reason} {
    puts "FAIL: cannot run: $reason"
    puts "0 passed, 1 failed"
    exit 1
}
if {![string is double -strict $limit]} {
    give_up "CHECK_SLVT_MAX is $limit, not a number"
}
if {![info exists env(CHECK_DEF)] || ![file isfile $env(CHECK_DEF)]} {
    give_up "no DEF at [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : {CHECK_DEF}}]"
}
set lefs [expr {[info exists env(CHECK_LEFS)] ? $env(CHECK_LEFS) : ""}]
foreach lef $lefs {
    if {![file isfile $lef]} {
        give_up "no LEF at $lef"
    }
}
if {[llength $lefs] == 0} {
    give_up "CHECK_LEFS names no LEF"
}

# Read the layout
foreach lef $lefs {
    read_lef $lef
}
if {[catch {read_def $env(CHECK_DEF)} message]} {
    give_up "cannot read $env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
set level [$block getName]
puts "== SLVT share of $level in $env(CHECK_DEF)"

# Count the standard cells by flavor
# Every instance of a core master is counted, logic, registers, buffers,
# clock gates and ties alike. Taps, fillers and decaps are left out: they
# carry no logic, and the flow inserts fillers of every flavor, which would
# move the share without any change in timing. Macros and hardened blocks
# are not standard cells.
set counted 0
set slvt 0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        incr left_out
        continue
    }
    incr counted
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$counted == 0} {
    give_up "the layout has no standard cells"
}

# Judge the share
set share [format %.1f [expr {100.0 * $slvt / $counted}]]
puts "standard cells counted: $counted ($left_out taps, fillers and decaps left out)"
puts "SLVT cells: $slvt"
puts "FIGURE slvt_share_pct $share"
if {$share > $limit} {
    puts "FAIL: the SLVT share of $share% is above the limit of $limit%"
    set line [format "%-28s %s" slvt_share_$level "$share% of $counted standard cells are SLVT, against $limit% ([file tail $env(CHECK_DEF)])"]
    puts "for the pending list:"
    puts $line
    if {[info exists env(CHECK_PENDING)] && $env(CHECK_PENDING) ne ""} {
        set stream [open $env(CHECK_PENDING) a]
        puts $stream $line
        close $stream
    }
    puts "0 passed, 1 failed"
    exit 1
}
puts "ok: the SLVT share of $share% is within $limit%"
puts "1 passed, 0 failed"
