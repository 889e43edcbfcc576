# Scan chains of anemone_lra, stitched by location

set block [ord::get_db_block]

# Find the clock port behind a pin, through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flip-flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk { lappend core_flops [list $inst $x $y] }
    hclk { lappend fabric_flops [list $inst $x $y] }
    default { utl::error FLW 9131 "[$inst getName] is clocked by neither clk nor hclk" }
  }
}
utl::info FLW 9132 "scan: [llength $core_flops] clk and [llength $fabric_flops] hclk flip-flops"

# Order a group up and down columns of about 3 um, west to east
proc snake {flops} {
  if {[llength $flops] == 0} { return {} }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {3 * $dbu}]
  set west [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {($x - $west) / $step}]
    lappend keyed [list $column [expr {$column % 2 == 0 ? $y : -$y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Join a list of flip-flops from a net to a pin or port
proc stitch {block first flops} {
  set previous $first
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [pin_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }
  return $previous
}

# Cut the clk flip-flops into sixteen equal segments
# Each of chains 0 to 15 runs through one segment into one tile chain, and
# chain 16 takes the hclk flip-flops alone, so no chain mixes clocks. The
# segments are equal pieces of one snake over the top, west to east, and
# each tile column takes four in turn, two for its north tile and two for
# its south tile, so the chains are equally long and end near their tiles.
set ordered [snake $core_flops]
set count [llength $ordered]
set order {0 1 8 9 2 3 10 11 4 5 12 13 6 7 14 15}
for {set piece 0} {$piece < 16} {incr piece} {
  set chain [lindex $order $piece]
  set tile [expr {$chain / 2}]
  set side [expr {$chain % 2}]
  set segment [lrange $ordered [expr {$piece * $count / 16}] [expr {($piece + 1) * $count / 16 - 1}]]
  set tile_inst [$block findInst u_tile_$tile]
  if {$tile_inst eq "NULL"} { utl::error FLW 9133 "no instance u_tile_$tile" }
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set tile_pin [$tile_inst findITerm "scan_in\[$side\]"]
  if {[$tile_pin getNet] ne "NULL"} { $tile_pin disconnect }
  $tile_pin connect [stitch $block $input $segment]
  utl::info FLW 9134 "scan chain $chain: [llength $segment] flip-flops, then u_tile_$tile/scan_in\[$side\]"
}

# Stitch chain 16 through the hclk flip-flops
# A chain must not end on a synchronizer's first stage, so such a stage is
# moved away from the end.
set ordered [snake $fabric_flops]
while {[llength $ordered] > 1 && [string match *meta* [[lindex $ordered end] getName]]} {
  set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
}
set input [[$block findBTerm "scan_in\[16\]"] getNet]
set last [stitch $block $input $ordered]
set output_port [$block findBTerm "scan_out\[16\]"]
set old [$output_port getNet]
if {$old ne "NULL"} {
  $output_port disconnect
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy [$iterm getInst] }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}
$output_port connect $last
utl::info FLW 9135 "scan chain 16: [llength $ordered] hclk flip-flops"
