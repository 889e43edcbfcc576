# Scan chains stitched by location

# Each chain takes the scan flip-flops of one vertical slice of the core, the
# slices split at the median so that the chains are equally long. Inside a
# slice the chain runs up and down columns of about 3 um, an even number of
# them, so that it starts and ends near the south edge where the scan ports
# are placed.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
    utl::error FLW 9111 "[llength $flops] scan flip-flops and $chains scan inputs: nothing to stitch"
}

# Remove logic that only drove a port before the chain took it over
proc remove_dead_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    odb::dbNet_destroy $net
}

# Net on a pin, made if the pin has none
proc pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Split the flip-flops into slices of equal count
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set core [$block getCoreArea]
set column_width [expr {3 * $dbu}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set slice [lrange $flops $first $last]
    set west [lindex $slice 0 1]
    set east [lindex $slice end 1]

    # Order the slice in columns, up and down
    set columns [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $column_width))))}]
    set width [expr {max(1.0, ($east - $west + 1.0) / $columns)}]
    set keyed {}
    foreach flop $slice {
        lassign $flop inst x y
        set column [expr {min($columns - 1, int(($x - $west) / $width))}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # Connect scan input, flip-flops and scan output
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $previous
    }
    foreach entry $ordered {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [pin_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$output_port getNet]
    if {$old ne "NULL"} {
        $output_port disconnect
        remove_dead_drivers $old
    }
    $output_port connect $previous
    utl::info FLW 9112 "scan chain $chain: [llength $ordered] flip-flops in $columns columns"
}
