# Bump landings of anemone_lra

source [file join [file dirname [info script]] geometry.tcl]
set g [geometry::compute $::env(TILE_LEF) $::env(PLATFORM_DIR)]

# Draw the landing on M9 under each bump
# M9 may be no wider than 2 um (M9.W.5), so a landing is four strips of 2 um,
# 1.3 um apart, across the bump's 15 um. A VDD landing's strips run east
# across the four VDD straps beside its column, a VSS landing's west across
# its VSS straps, so each bump joins only its own net. The strips under the
# bump are the pins of its net.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set dbu [$block getDbUnitsPerMicron]
set half [expr {$geometry::bump_size / 2}]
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
set strip 2.0
set step 3.3
set reach [expr {9.5 + 3 * $step + 2.0}]
foreach bump [geometry::bumps] {
  lassign $bump name x y
  set net [$block findNet $name]
  set wire [lindex [$net getSWires] 0]
  if {$name eq "VDD"} {
    set west [expr {$x - $half}]
    set east [expr {$x + $reach}]
  } else {
    set west [expr {$x - $reach}]
    set east [expr {$x + $half}]
  }
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  for {set part 0} {$part < 4} {incr part} {
    set middle [expr {$y + ($part - 1.5) * $step}]
    set south [expr {$middle - $strip / 2}]
    set north [expr {$middle + $strip / 2}]
    lassign [lmap value [list $west $south $east $north] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbSBox_create $wire $m9 $x0 $y0 $x1 $y1 STRIPE
    # The strip under the bump is a pin of its net
    lassign [lmap value [list [expr {$x - $half}] $south [expr {$x + $half}] $north] \
      {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
  }
  $pin setPlacementStatus FIRM
  dict incr count $name
}
puts "bumps: [dict get $count VDD] VDD and [dict get $count VSS] VSS landings on M9, each a pin"
