# Macro placement of anemone_lra

source [file join [file dirname [info script]] geometry.tcl]
set g [geometry::compute $::env(TILE_LEF) $::env(PLATFORM_DIR)]

# Find the macros by master and by name
# Tiles are taken in the order of their names; the QR and result SRAMs are
# told apart by their hierarchy (qr, res), and each bank's SRAMs by name.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp -nocase $pattern [$inst getName]]} continue
    lappend found [$inst getName]
  }
  lsort -dictionary $found
}

set groups [dict create \
  tile [macros_of lra_tile {.}] \
  qr [macros_of fakeram7_256x256 {qr}] \
  result_wide [macros_of fakeram7_256x256 {res}] \
  result_narrow [macros_of fakeram_256x128 {res}]]

set expected {tile 8 qr 2 result_wide 2 result_narrow 2}
dict for {kind count} $expected {
  if {[llength [dict get $groups $kind]] != $count} {
    error "macro_place: found [llength [dict get $groups $kind]] $kind macros ([dict get $groups $kind]), want $count"
  }
}

# Place each macro and fix it
foreach placement [geometry::placements] {
  lassign $placement kind index x y orientation
  set name [lindex [dict get $groups $kind] $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "macro_place: %-40s %-13s %9.3f %9.3f %s" $name $kind $x $y $orientation]
}

# Refuse SRAMs turned by 90 degrees
# The fakeram abstracts pass DRC and LVS in any orientation, but their fins
# would then cross those of the standard cells.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro_place: [$inst getName] is turned [$inst getOrient]; SRAMs take R0, MX, MY or R180 only"
  }
}
