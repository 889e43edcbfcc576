# Power grid of anemone_lra

source [file join [file dirname [info script]] geometry.tcl]
set g [geometry::compute $::env(TILE_LEF) $::env(PLATFORM_DIR)]
lassign [dict get $g core] core_x0 core_y0 core_x1 core_y1
set pair [dict get $g m7_pair_pitch]
set bump_pitch [dict get $g bump_pitch]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offsets count from the core's corner to the middle of the first strap.

# Place the M7 pairs on the tile pitch
# The first VDD strap sits a quarter pair east of the first tile's west edge,
# centred on an M7 track, and the pattern repeats every pair; since the tile
# pitch is a whole number of pairs, every tile sees the same crossings.
set m7_width 0.544
set m7_centre [expr {0.016 + 0.064 * round(([dict get $g tile_x0] + $pair / 4 - 0.016) / 0.064)}]
set m7_offset [expr {fmod($m7_centre - $core_x0, $pair)}]
set m7_spacing [expr {$pair / 2 - $m7_width}]

# Place the M8 pairs on the bump rows
# Six pairs fit each bump pitch, and a VDD and VSS strap straddle the middle
# of every bump row.
set m8_width 2.0
set m8_pair [expr {$bump_pitch / 6}]
set m8_spacing [expr {$m8_pair / 2 - $m8_width}]
set m8_offset [expr {fmod($bump_pitch / 2 - $m8_pair / 4 - $core_y0 + 10 * $m8_pair, $m8_pair)}]

# Place the M9 straps between the bump columns
# A group of four VDD straps runs just east of each bump column and a group
# of four VSS straps just west of it, 2 um clear of the 15 um bumps; each
# bump's landing reaches sideways into the group of its own net, which the
# grid chapter shows. The deck allows M9 no wider than 2 um (M9.W.5): the
# 11.9 um straps of run p18 broke it, so each group is four straps of 2 um,
# 1.3 um apart, in the same 11.9 um.
set m9_width 2.0
set m9_count 4
set m9_step 3.3
set m9_vdd_offsets {}
set m9_vss_offsets {}
for {set strap 0} {$strap < $m9_count} {incr strap} {
  lappend m9_vdd_offsets [expr {$bump_pitch / 2 + 9.5 + $m9_width / 2 + $strap * $m9_step - $core_x0}]
  lappend m9_vss_offsets [expr {$bump_pitch / 2 - 9.5 - $m9_width / 2 - $strap * $m9_step - $core_x0}]
}
if {[lindex $m9_vss_offsets end] < $m9_width / 2} { error "pdn: the first VSS strap on M9 falls outside the core" }

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Feed the cells of the spine densely
# Sorted QR packs its cells at about half the core, and with M5 and M6 pairs
# every 7.9 and 10.8 um its worst drop read 31 mV against 18 mV with the
# pitches halved. The spine has tracks to spare on both layers.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$pair / 4 - 0.12}] -pitch [expr {$pair / 2}] \
  -offset $m7_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pair -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pair -offset $m8_offset
foreach offset $m9_vdd_offsets {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -offset $offset -nets VDD
}
foreach offset $m9_vss_offsets {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -offset $offset -nets VSS
}

# Join the layers
# Cut pitches keep V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 pins meet the M7 straps
define_pdn_grid -name tiles -macro -cells {lra_tile} -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE -halo 0
add_pdn_connect -grid srams -layers {M4 M5}
