# Stand-in abstract of lra_tile

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TILE_STUB_DIR)
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $out/lra_tile_ports.v
link_design lra_tile

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the ports along the south edge
# Inputs take the west half and outputs the east half, so that the dispatch
# bus arrives from the west and the collect bus leaves to the east; the clock
# sits at the middle.
proc place_row {names first pitch_tracks} {
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + 0.048 * $x}] 0] -force_to_die_boundary
    incr x $pitch_tracks
  }
  return $x
}

set middle [expr {int(($width / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * $middle}] 0] -force_to_die_boundary

set inputs {rst_n scan_en test_mode scan_in[0] scan_in[1] in_valid in_ready}
for {set bit 0} {$bit < 255} {incr bit} { lappend inputs in_data\[$bit\] }
set outputs {out_valid out_ready}
for {set bit 0} {$bit < 383} {incr bit} { lappend outputs out_data\[$bit\] }
lappend outputs scan_out\[0\] scan_out\[1\]

set west_end [place_row $inputs 40 4]
set east_end [place_row $outputs [expr {$middle + 40}] 3]
puts "tile_stub: inputs end at [expr {0.048 * $west_end}] um, outputs at [expr {0.048 * $east_end}] um"
if {0.048 * $east_end > $width} { error "tile_stub: the outputs do not fit on the south edge" }

# Draw the supply pins as full-length M6 straps
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set die [$block getDieArea]
set dbu [$tech getDbUnitsPerMicron]
set strap [expr {round(0.288 * $dbu)}]
set step [expr {round(2.7 * $dbu)}]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
}
set index 0
for {set y [expr {round(0.513 * $dbu)}]} {$y + $strap <= [$die yMax]} {incr y $step} {
  set bpin [odb::dbBPin_create [$block findBTerm [lindex {VDD VSS} [expr {$index % 2}]]]]
  odb::dbBox_create $bpin $m6 [$die xMin] $y [$die xMax] [expr {$y + $strap}]
  $bpin setPlacementStatus FIRM
  incr index
}

write_abstract_lef $out/lra_tile.lef

# Block M1 to M6 over the tile
# The abstract of an empty floorplan has no obstructions. The tile owns M1 to
# M6, so they are closed here, M5 short of the pins and M6 between the straps.
set w [format %.3f $width]
set h [format %.3f $height]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4} { append obstruction "    LAYER $layer ;\n      RECT 0 0 $w $h ;\n" }
append obstruction "    LAYER M5 ;\n      RECT 0 0.3 $w $h ;\n    LAYER M6 ;\n"
set previous 0
for {set y [expr {round(0.513 * $dbu)}]} {$y + $strap <= [$die yMax]} {incr y $step} {
  set low [expr {double($previous) / $dbu}]
  set high [expr {double($y) / $dbu - 0.1}]
  if {$high > $low} { append obstruction [format "      RECT 0 %.3f %s %.3f ;\n" $low $w $high] }
  set previous [expr {$y + $strap + round(0.1 * $dbu)}]
}
append obstruction [format "      RECT 0 %.3f %s %s ;\n" [expr {double($previous) / $dbu}] $w $h]
append obstruction "  END\n"
set file [open $out/lra_tile.lef]
set text [read $file]
close $file
regsub {  OBS\n  END\n} $text $obstruction text
set file [open $out/lra_tile.lef w]
puts -nonewline $file $text
close $file
puts "tile_stub: wrote $out/lra_tile.lef ($width x $height um)"
