# Floorplan and scan check of a placed level

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} {
    puts "ok:   $text"
}

# Read the flow's settings
set settings [dict create]
set file [open $env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
set limits [open $env(CHECK_LIMITS)]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits

# Read the placed layout
foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
puts "checking [$block getName] against $env(CHECK_CONFIG)"

# Die, core and aspect ratio
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set wanted [lmap value [dict get $settings DIE_AREA] {expr {double($value)}}]
if {[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}] != $wanted} {
    fail "die [list $die_width $die_height] differs from DIE_AREA $wanted"
} else {
    pass "die $die_width x $die_height um as DIE_AREA"
}
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $env(CHECK_ASPECT)) > 0.05} {
    fail "aspect ratio [format %.2f $ratio], not $env(CHECK_ASPECT)"
} else {
    pass "aspect ratio [format %.2f $ratio]"
}
lassign [dict get $settings CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Keep-outs and utilization
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[um [$box xMin]] < $core_x0 - 0.001 || [um [$box yMin]] < $core_y0 - 0.001 ||
        [um [$box xMax]] > $core_x1 + 0.001 || [um [$box yMax]] > $core_y1 + 0.001} {
        incr outside
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$outside > 0} {
    fail "$outside cells lie in the margin between core and die"
} else {
    pass "no cell in the margin between core and die"
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization < $env(CHECK_UTIL_MIN) || $utilization > $env(CHECK_UTIL_MAX)} {
    fail "utilization [format %.1f $utilization]% outside $env(CHECK_UTIL_MIN) to $env(CHECK_UTIL_MAX)%"
} else {
    pass "utilization [format %.1f $utilization]% of the core"
}

# Macros: orientation, fixed, inside the die
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro [$inst getName] is turned [$inst getOrient]"
    }
    if {![$inst isFixed]} {
        fail "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] leaves the die"
    }
}
pass "$macros macros checked for orientation"

# Signal pins: side, layer, clock position
set side $env(CHECK_PIN_SIDE)
set pins 0
foreach port [$block getBTerms] {
    set type [$port getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    incr pins
    set name [$port getName]
    set placed 0
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            set placed 1
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
                            [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
            if {$edge ne $side} {
                fail "pin $name lies on the $edge edge"
            }
            if {$layer ne $env(CHECK_PIN_LAYER)} {
                fail "pin $name is on $layer"
            }
            if {$name eq "clk" && abs([um $x] - $die_width / 2) > 1.0} {
                fail "clk is at x = [um $x] um, not at the middle of the edge"
            }
        }
    }
    if {!$placed} {
        fail "pin $name is not placed"
    }
}
pass "$pins signal pins checked for side, layer and the clock's position"

# Supply pins: full-length straps on the pin layer
# The grid also marks the two ends of each strap as pin shapes, so every
# height at which a supply pin lies needs one shape that runs the die's width.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set heights {}
    set straps {}
    foreach port [$net getBTerms] {
        foreach bpin [$port getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$layer ne $env(CHECK_SUPPLY_LAYER)} {
                    fail "[$net getName] has a pin on $layer"
                }
                lappend heights $y
                if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
                    lappend straps $y
                }
            }
        }
    }
    set short 0
    foreach y [lsort -unique $heights] {
        if {$y ni $straps} {
            incr short
        }
    }
    if {[llength $straps] == 0 || $short > 0} {
        fail "[$net getName] has [llength [lsort -unique $straps]] full-length pin straps and $short shorter pins"
    } else {
        pass "[$net getName] has [llength [lsort -unique $straps]] full-length $env(CHECK_SUPPLY_LAYER) pin straps"
    }
}

# Routing layers
set flow_top [dict get $settings MAX_ROUTING_LAYER]
if {$flow_top ne $top_layer} {
    fail "the flow routes up to $flow_top, the limits allow $top_layer"
} else {
    pass "the flow routes up to $flow_top, as the limits ask"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach port [$block getBTerms] {
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin [$port getName] is above $top_layer"
            }
        }
    }
}

# Scan chains: from each scan input through the flip-flops to its output
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    fail "$plain_flops flip-flops are off the scan chains"
}
# Buffers and inverters that repair puts on a chain are passed through.
proc chain_step {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend found [list port [$port getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
                continue
            }
            set inputs 0
            set outputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    incr inputs
                } elseif {[$pin isOutputSignal]} {
                    lappend outputs $pin
                }
            }
            if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return $found
}
set lengths {}
set seen [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set reached 0
    while {$net ne "NULL"} {
        set found [chain_step $net]
        if {[lsearch -exact -index 1 $found "scan_out\[$chain\]"] >= 0} {
            set reached 1
            break
        }
        set flops [lsearch -all -inline -index 0 $found flop]
        if {[llength $flops] != 1} {
            fail "chain $chain reaches [llength $flops] scan inputs after $length flip-flops"
            break
        }
        set next [lindex $flops 0 1]
        if {[dict exists $seen [$next getName]]} {
            fail "chain $chain loops back to [$next getName]"
            break
        }
        dict set seen [$next getName] $chain
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
        fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
}
if {[llength $lengths] != $env(CHECK_CHAINS)} {
    fail "[llength $lengths] scan chains, not $env(CHECK_CHAINS)"
}
if {[dict size $seen] != $scan_flops} {
    fail "the chains hold [dict size $seen] of $scan_flops scan flip-flops"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one"
}
pass "scan chains of $lengths flip-flops, $scan_flops in all"

if {$failures > 0} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
