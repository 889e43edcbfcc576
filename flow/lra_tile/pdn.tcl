# Tile power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Full-length M6 straps are the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Rails along the rows
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Vertical straps over the whole core
# At a pitch of 5.4 um the rails between two straps dropped 0.64% at the
# clock tree's branch buffers in the middle of the tile, over the tile's share
# of 0.6%, so the straps stand 2.7 um apart.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# Horizontal straps, denser over the Givens array
# The port band carries the R and T buses, the register file and most clock
# leaf buffers, and gets a pair every 5.4 um: at 10.8 um it dropped 0.70%
# against the tile's 0.6% share, at the leaf buffers. The Givens array is the
# hot spot and gets a pair every 2.7 um over its fences, which the floorplan
# has placed just before.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set north [expr {0.5 * $height}]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set north [expr {min($north, ([$box yMin] - [$core yMin]) / double($dbu))}]
    }
}
set south_pairs [expr {int(($north - 0.5) / 5.4) + 1}]
set north_pairs [expr {int(($height - $north - 0.5) / 2.7) + 1}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5 \
    -number_of_straps $south_pairs -extend_to_boundary
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset [expr {$north + 0.5}] \
    -number_of_straps $north_pairs -extend_to_boundary

# Vias between the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

