# SLVT share of a level

set limit [expr {[info exists env(CHECK_SLVT_MAX)] ? $env(CHECK_SLVT_MAX) : 25.0}]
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
puts "counting the cells of [$block getName] in $env(CHECK_DEF)"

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
    puts "FAIL: cannot run: the layout has no standard cells"
    exit 1
}

# Judge the share
set share [expr {100.0 * $slvt / $counted}]
puts "standard cells counted: $counted ($left_out taps, fillers and decaps left out)"
puts "SLVT cells: $slvt"
puts "FIGURE slvt_share_pct [format %.1f $share]"
if {$share > $limit} {
    puts "FAIL: the SLVT share of [format %.1f $share]% is above the limit of $limit%"
    puts "0 passed, 1 failed"
    exit 1
}
puts "ok: the SLVT share of [format %.1f $share]% is within $limit%"
puts "1 passed, 0 failed"
