# Utilization of a level

# The target is 52% of the core, and a layout more than 4 points away from it
# fails: below, the die is larger than the tile needs, and above, repair and
# the clock tree run short of room.
set target [expr {[info exists env(CHECK_UTIL_TARGET)] ? $env(CHECK_UTIL_TARGET) : 52.0}]
set tolerance [expr {[info exists env(CHECK_UTIL_TOLERANCE)] ? $env(CHECK_UTIL_TOLERANCE) : 4.0}]
if {![info exists env(CHECK_DEF)] || ![file exists $env(CHECK_DEF)]} {
    puts "FAIL: cannot run: no DEF at [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : {CHECK_DEF}}]"
    exit 1
}

# Read the layout
foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "measuring [$block getName] in $env(CHECK_DEF)"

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
    puts "FAIL: cannot run: the layout has no core area or no cells"
    exit 1
}

# Judge against the target
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2" $core_area $cell_area $tap_area $macro_area]
puts "FIGURE utilization_pct [format %.1f $utilization]"
if {abs($utilization - $target) > $tolerance} {
    puts "FAIL: utilization [format %.1f $utilization]% is outside $target +- $tolerance%"
    puts "0 passed, 1 failed"
    exit 1
}
puts "ok: utilization [format %.1f $utilization]% is within $target +- $tolerance%"
puts "1 passed, 0 failed"
