# Both levels read flat into the timer

proc setting {name {default ""}} {
    global env
    if {[info exists env($name)] && $env($name) ne ""} {
        return $env($name)
    }
    return $default
}

proc give_up {reason} {
    puts "FAIL: cannot run: $reason"
    puts "0 passed, 1 failed"
    exit 1
}

# Refuse to run on a missing file or a limit that is not a number
proc require_files {files} {
    set missing {}
    foreach file $files {
        if {$file eq "" || ![file isfile $file]} {
            lappend missing [expr {$file eq "" ? "a file name" : $file}]
        }
    }
    if {[llength $missing] > 0} {
        give_up "missing [join [lsort -unique $missing] {, }]"
    }
}

proc require_numbers {names} {
    foreach name $names {
        set value [setting $name]
        if {$value ne "" && ![string is double -strict $value]} {
            give_up "$name is $value, not a number"
        }
    }
}

proc read_spef_or_give_up {args} {
    if {[catch {read_spef {*}$args} message]} {
        give_up "cannot read [lindex $args end]: $message"
    }
}

# Read the cells, the netlists and the parasitics, and link the top
# The tile's Liberty view is not read, so that every tile instance links to
# its routed netlist. The port budgets are taken from the mean clock arrival
# on the built tree, so the parasitics come before the SDC. The SDC's loads
# then need the top's SPEF once more, because a load set after it is timed
# without its parasitics.
proc read_levels {top libs sdc top_netlist top_spef block_netlist block_spef instances} {
    foreach lib $libs {
        read_liberty $lib
    }
    if {[llength $instances] > 0} {
        read_verilog $block_netlist
    }
    read_verilog $top_netlist
    link_design $top
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {$cell eq ""} {
            give_up "$top has no instance $instance"
        }
        if {![get_property $cell is_hierarchical]} {
            give_up "$instance is a leaf cell ([get_property $cell ref_name]), not the netlist of $block_netlist"
        }
    }
    puts "[llength [get_cells -hierarchical *]] instances after linking"

    set ::clock_tree_built 1
    puts "reading $top_spef"
    read_spef_or_give_up $top_spef
    foreach instance $instances {
        puts "reading $block_spef into $instance"
        read_spef_or_give_up -path $instance $block_spef
    }
    read_sdc $sdc
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    read_spef_or_give_up $top_spef
}

# Every driver with a load carries parasitics
# A net that crosses into a tile is read from both levels. The timer joins
# the two parts where the tile drives, but where the top drives, the part
# read last replaces the other. The top's SPEF is read last, so each tile
# input keeps the top's long wire and loses the tile's short stub from its
# pin to its input buffer. A partial net anywhere else means that a SPEF
# does not match its netlist.
proc annotation_driver {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        give_up "cannot find the driver '$name' of the parasitic annotation report"
    }
    return $pin
}

proc at_boundary {net} {
    if {[get_pins -quiet [get_full_name $net]] ne ""} {
        return 1
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            return 1
        }
    }
    return 0
}

proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> none partial]} {
        give_up "cannot read the parasitic annotation report"
    }
    set section ""
    set loaded {}
    set crossing 0
    set inside {}
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
            set section [expr {$part eq "" ? "none" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {$section eq "" || [regexp {\s} $name]} {
            give_up "cannot read the line '$line' of the parasitic annotation report"
        }
        set net [get_nets -quiet -of_objects [annotation_driver $name]]
        if {$net eq ""} {
            continue
        }
        if {$section eq "none"} {
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend loaded $name
            }
        } elseif {[at_boundary $net]} {
            incr crossing
        } else {
            lappend inside $name
        }
    }
    puts "unannotated drivers: $none, of which with a load: [llength $loaded]"
    puts "partly annotated drivers: $partial, of which at a tile's pins: $crossing"
    if {[llength $loaded] > 0} {
        give_up "[llength $loaded] loaded nets have no parasitics, such as [lindex $loaded 0]"
    }
    if {[llength $inside] > 0} {
        give_up "[llength $inside] nets away from the tiles' pins are partly annotated, such as [lindex $inside 0]"
    }
}

# Lines for the pending list, on the screen and in CHECK_PENDING
proc report_pending {entries} {
    if {[llength $entries] == 0} {
        return
    }
    puts "for the pending list:"
    set file [setting CHECK_PENDING]
    set stream [expr {$file ne "" ? [open $file a] : ""}]
    foreach entry $entries {
        set line [format "%-28s %s" {*}$entry]
        puts $line
        if {$stream ne ""} {
            puts $stream $line
        }
    }
    if {$stream ne ""} {
        close $stream
    }
}
