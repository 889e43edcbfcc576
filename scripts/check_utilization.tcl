# Utilization of a level

# The target is 52% of the core, read to the nearest point: a layout more
# than one point away from it fails.
set target [expr {[info exists env(CHECK_UTIL_TARGET)] ? $env(CHECK_UTIL_TARGET) : 52.0}]
set tolerance [expr {[info exists env(CHECK_UTIL_TOLERANCE)] ? $env(CHECK_UTIL_TOLERANCE) : 1.0}]
proc give_up {reason} {
    puts "FAIL: cannot run: $reason"
    puts "0 passed, 1 failed"
    exit 1
}
foreach {name value} [list CHECK_UTIL_TARGET $target CHECK_UTIL_TOLERANCE $tolerance] {
    if {![string is double -strict $value]} {
        give_up "$name is $value, not a number"
    }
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
set dbu [$block getDefUnits]
puts "== utilization of $level in $env(CHECK_DEF)"

# Add up cells, taps and macros
# Fillers and decaps take the room that is left, so they are not counted.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cell_area == 0} {
    give_up "the layout has no core area or no cells"
}

# Judge against the target
set utilization [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2" $core_area $cell_area $tap_area $macro_area]
puts "FIGURE utilization_pct $utilization"
if {abs($utilization - $target) > $tolerance} {
    puts "FAIL: utilization $utilization% is outside $target +- $tolerance%"
    set line [format "%-28s %s" utilization_$level "$utilization% of the core against $target% +- $tolerance ([file tail $env(CHECK_DEF)])"]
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
puts "ok: utilization $utilization% is within $target +- $tolerance%"
puts "1 passed, 0 failed"
