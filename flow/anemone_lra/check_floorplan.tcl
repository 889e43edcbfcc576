# Floorplan check of the placed top

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}
proc pass {text} { puts "ok:   $text" }

foreach lef $env(CHECK_LEFS) { read_lef $lef }
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
puts "checking [$block getName] in $env(CHECK_DEF)"

# Die near 3:1
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 3.0) > 0.3} {
  fail "aspect ratio [format %.2f $ratio], not near 3:1"
} else {
  pass "die [expr {[$die dx] / $dbu}] x [expr {[$die dy] / $dbu}] um, [format %.2f $ratio]:1"
}

# SRAMs in R0, MX, MY or R180 only
# A turned SRAM has its fins across those of the standard cells, which no
# rule deck of the abstracts catches.
set srams 0
set turned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  incr srams
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "SRAM [$inst getName] is turned [$inst getOrient]"
    incr turned
  }
  if {![$inst isFixed]} { fail "SRAM [$inst getName] is not fixed" }
}
if {$srams != 6} {
  fail "$srams SRAMs, not 6"
} elseif {$turned == 0} {
  pass "6 SRAMs, none turned by 90 degrees"
}

# Tiles in two rows, ports facing the spine
set spine_y [expr {([$die yMin] + [$die yMax]) / 2}]
set rows [dict create north 0 south 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lra_tile"} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] > $spine_y ? "north" : "south"}]
  dict incr rows $row
  set wanted [expr {$row eq "north" ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    fail "tile [$inst getName] in the $row row is [$inst getOrient], not $wanted"
  }
  if {![$inst isFixed]} { fail "tile [$inst getName] is not fixed" }
}
if {[dict get $rows north] != 4 || [dict get $rows south] != 4} {
  fail "tiles in rows of [dict get $rows north] and [dict get $rows south], not 4 and 4"
} else {
  pass "8 tiles in two rows of four, ports facing the spine"
}

# Every tile sees the same M6 to M7 crossings
# The tile's drop is added to the top's at these crossings, so a tile that
# sees other crossings than its neighbours has a drop that no run measured.
set patterns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lra_tile"} continue
  set box [$inst getBBox]
  set pattern {}
  foreach name {VDD VSS} {
    set offsets {}
    foreach wire [[$block findNet $name] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
        if {[$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
        lappend offsets [expr {[$shape xMin] - [$box xMin]}]
      }
    }
    lappend pattern $name [lsort -integer -unique $offsets]
  }
  dict set patterns [$inst getName] $pattern
}
set first [lindex [dict values $patterns] 0]
set differing [lmap name [dict keys $patterns] {expr {[dict get $patterns $name] eq $first ? [continue] : $name}}]
if {[llength [lindex $first 1]] == 0} {
  fail "no M7 strap meets a tile's M6 pins"
} elseif {[llength $differing] > 0} {
  fail "tiles $differing see other M7 crossings than [lindex [dict keys $patterns] 0]"
} else {
  pass "every tile sees the same [llength [lindex $first 1]] VDD and [llength [lindex $first 3]] VSS M7 straps"
}

# Ports on their edges
proc edge_of {port} {
  global die
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      return inside
    }
  }
  return unplaced
}
set sides {mat_* west res_* east h* south scan_* south test_mode south rst_n south clk south}
set wrong 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  foreach {pattern side} $sides {
    if {![string match $pattern $name]} continue
    set edge [edge_of $port]
    if {$edge ne $side} {
      fail "port $name lies on the $edge edge, not the $side"
      incr wrong
    }
    break
  }
}
if {$wrong == 0} { pass "streams on the west and east edges, AHB-Lite, reset and scan on the south" }

# Core clock at the southwest corner
set clock [$block findBTerm clk]
set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
if {[edge_of $clock] ne "south" || $x > 60} {
  fail "clk enters at x = [format %.1f $x] um on the [edge_of $clock] edge, not at the southwest corner"
} else {
  pass "clk enters at x = [format %.1f $x] um on the south edge"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
