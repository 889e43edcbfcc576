# Bump landings of anemone_lra

source [file join [file dirname [info script]] geometry.tcl]
set g [geometry::compute $::env(TILE_LEF) $::env(PLATFORM_DIR)]

# Draw a 15 um landing on M9 under each bump
# A VDD landing reaches 2 um east to the VDD strap beside its column, a VSS
# landing 2 um west to its VSS strap, so each bump joins only its own net.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set dbu [$block getDbUnitsPerMicron]
set half [expr {$geometry::bump_size / 2}]
set reach 9.5
set count [dict create VDD 0 VSS 0]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {[$block findBTerm $name] eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    $port setSpecial
  }
}
foreach bump [geometry::bumps] {
  lassign $bump name x y
  set net [$block findNet $name]
  set wire [lindex [$net getSWires] 0]
  if {$name eq "VDD"} {
    set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $reach}] [expr {$y + $half}]]
  } else {
    set box [list [expr {$x - $reach}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbSBox_create $wire $m9 $x0 $y0 $x1 $y1 STRIPE

  # Make the bump's square a pin of its net
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  lassign [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
    {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  dict incr count $name
}
puts "bumps: [dict get $count VDD] VDD and [dict get $count VSS] VSS landings on M9, each a pin"
