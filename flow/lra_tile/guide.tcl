# Givens array in the north band, west to east

# Placement alone puts the array in the north band but in either order, so
# each cell of the array gets a fence. The fences fill the north edge of the
# core, each as wide as its share of the array's area, at the density of the
# whole core, from the boundary cell in the west to rotation cell 3 in the
# east. Cells are found by the module path that synthesis keeps in their
# names.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set units {u_boundary u_cell1 u_cell2 u_cell3}

# Sum the area of each unit and of the whole core
set total 0.0
foreach unit $units {
    dict set area $unit 0.0
    dict set members $unit {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set total [expr {$total + $size}]
    foreach unit $units {
        if {[string match "u_phase\[./\]u_givens\[./\]$unit\[./\]*" [$inst getName]]} {
            dict set area $unit [expr {[dict get $area $unit] + $size}]
            dict lappend members $unit $inst
        }
    }
}
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set density [expr {$total / ($width * $height)}]
set array [tcl::mathop::+ {*}[dict values $area]]
foreach unit $units {
    if {[dict get $area $unit] == 0.0} {
        utl::error FLW 9133 "no cells of $unit found"
    }
}

# Size the band, on whole rows
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band [expr {ceil($array / $density / $width / $row) * $row}]
set bottom [expr {[$core yMax] - int($band * $dbu)}]

# Cut the band into fences, on whole sites
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set west [$core xMin]
foreach unit $units {
    set share [expr {[dict get $area $unit] / $array}]
    set east [expr {$unit eq [lindex $units end] ? [$core xMax] :
                    $west + int(round($share * $width / $site) * $site * $dbu)}]
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $bottom $east [$core yMax]
    foreach inst [dict get $members $unit] {
        $region addInst $inst
    }
    utl::info FLW 9131 "fence $unit: [llength [dict get $members $unit]] cells, x [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um"
    set west $east
}
utl::info FLW 9132 "Givens band: [format %.2f $band] um from the north edge of the core, at a density of [format %.3f $density]"
