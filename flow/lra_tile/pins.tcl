# Tile pins on the south edge

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Fix the clock pin at the middle of the edge
# The clock comes from a tap of the top's tree under the tile's centre.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# Keep every other port on the south edge
set names {}
foreach port [$block getBTerms] {
    set type [$port getSigType]
    if {$type ne "POWER" && $type ne "GROUND" && [$port getName] ne "clk"} {
        lappend names [$port getName]
    }
}
set_io_pin_constraint -pin_names $names -region bottom:*
