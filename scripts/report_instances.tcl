# Instances of a routed top by kind and place

proc give_up {reason} {
    puts "FAIL: cannot run: $reason"
    exit 1
}
if {![info exists env(REPORT_DEF)] || ![file isfile $env(REPORT_DEF)]} {
    give_up "no DEF at [expr {[info exists env(REPORT_DEF)] ? $env(REPORT_DEF) : {REPORT_DEF}}]"
}
set lefs [expr {[info exists env(REPORT_LEFS)] ? $env(REPORT_LEFS) : ""}]
if {[llength $lefs] == 0} {
    give_up "REPORT_LEFS names no LEF"
}
foreach lef $lefs {
    if {![file isfile $lef]} {
        give_up "no LEF at $lef"
    }
    read_lef $lef
}
if {[catch {read_def $env(REPORT_DEF)} message]} {
    give_up "cannot read $env(REPORT_DEF): $message"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "== instances of [$block getName] in $env(REPORT_DEF)"

# Find the tile rows and the ends from the hardened blocks
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lra_tile"} {
        set box [$inst getBBox]
        lappend tiles [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
}
if {[llength $tiles] != 8} {
    give_up "found [llength $tiles] tiles, not 8"
}
set tiles_west [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 0}]]
set tiles_east [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 2}]]
set spine_low [tcl::mathfunc::min {*}[lmap box $tiles {expr {[lindex $box 1] > 100 ? 1e9 : [lindex $box 3]}}]]
set spine_high [tcl::mathfunc::max {*}[lmap box $tiles {expr {[lindex $box 1] > 100 ? [lindex $box 1] : -1e9}}]]
puts [format "tiles from x %.1f to %.1f um; spine from y %.1f to %.1f um" $tiles_west $tiles_east $spine_low $spine_high]

# Name the kind of a cell by the step that made it
proc kind_of {name master} {
    if {[string match TAP_* $name] || [string match PHY_EDGE* $name] || [string match TIE* $master]} {
        return taps_ties
    }
    if {[regexp {^(clkbuf|clkload|clock_|clk_)} $name]} {
        return clock_tree
    }
    if {[string match hold* $name]} {
        return hold
    }
    if {[regexp {^(load_slew|max_length|max_cap|max_fanout|split|input|output|wire)} $name]} {
        return slew_load_fanout
    }
    if {[regexp {^(rebuffer|remap|clone|gate_clone)} $name]} {
        return setup
    }
    return synthesized
}

# Name the place of a cell on the floorplan
proc place_of {x y} {
    upvar tiles_west west tiles_east east spine_low low spine_high high
    if {$x < $west} {
        return west_end
    }
    if {$x > $east} {
        return east_end
    }
    if {$y > $low && $y < $high} {
        return spine
    }
    return tile_channels
}

# Count cells, area and SLVT share by kind and place
set kinds {synthesized taps_ties clock_tree hold slew_load_fanout setup}
set places {spine tile_channels west_end east_end}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
    set slvt($kind) 0
    foreach place $places {
        set where($kind,$place) 0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set kind [kind_of [$inst getName] [$master getName]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[string match *_SL [$master getName]]} {
        incr slvt($kind)
    }
    incr where($kind,[place_of $x $y])
}

# Print the table
puts [format "%-18s %8s %10s %7s  %8s %8s %8s %8s" kind cells area_um2 slvt% spine channels west east]
set total 0
set total_area 0.0
set total_slvt 0
foreach kind $kinds {
    set share [expr {$count($kind) ? 100.0 * $slvt($kind) / $count($kind) : 0.0}]
    puts [format "%-18s %8d %10.1f %7.1f  %8d %8d %8d %8d" $kind $count($kind) $area($kind) $share \
        $where($kind,spine) $where($kind,tile_channels) $where($kind,west_end) $where($kind,east_end)]
    incr total $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
    incr total_slvt $slvt($kind)
}
puts [format "%-18s %8d %10.1f %7.1f" total $total $total_area [expr {100.0 * $total_slvt / $total}]]

# Name what a hold buffer's chain ends at
proc hold_end_of {inst} {
    set seen {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set sink_inst [$sink getInst]
                set sink_master [[$sink_inst getMaster] getName]
                if {[string match hold* [$sink_inst getName]]} {
                    lappend queue $sink_inst
                } elseif {$sink_master eq "lra_tile"} {
                    return tile_inputs
                } elseif {[string match fakeram* $sink_master]} {
                    return sram_inputs
                } elseif {[[$sink getMTerm] getName] eq "SI"} {
                    return scan_inputs
                } elseif {[[$sink_inst getMaster] isSequential]} {
                    return register_data
                } else {
                    lappend queue $sink_inst
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                return output_ports
            }
        }
    }
    return other
}

# Count the hold buffers by what they serve
set ends {tile_inputs sram_inputs scan_inputs register_data output_ports other}
foreach end $ends {
    set served($end) 0
}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr served([hold_end_of $inst])
    }
}
puts "hold buffers by the first pin that their chain reaches:"
foreach end $ends {
    puts [format "  %-16s %8d" $end $served($end)]
}
