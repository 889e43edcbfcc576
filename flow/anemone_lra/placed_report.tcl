# Placed top: timing at SS and the spine's global route

set out $::env(REPORT_DIR)
file mkdir $out
set_thread_count $::env(NUM_CORES)

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the placement
puts "placed_report: timing at SS"
estimate_parasitics -placement
report_worst_slack -max > $out/wns.txt
report_tns > $out/tns.txt
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.txt
report_design_area > $out/area.txt

# Route globally, as the flow sets it up
puts "placed_report: global route"
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
report_wire_length -net * -global_route -summary > $out/wire_length.txt

# Count the wires that cross the spine
# At cuts every 20 um from west to east, the nets whose global-route guides
# on a horizontal layer cross the cut inside the spine are counted against
# the layer's tracks over the spine's height.
source [file join [file dirname [info script]] geometry.tcl]
set g [geometry::compute $::env(TILE_LEF) $::env(PLATFORM_DIR)]
lassign [dict get $g spine] spine_low spine_high
lassign [dict get $g die] - - die_width -
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low [expr {round($spine_low * $dbu)}]
set high [expr {round($spine_high * $dbu)}]
set layers {M2 M4 M6}
set cuts {}
for {set x 20} {$x < $die_width} {incr x 20} { lappend cuts [expr {$x * $dbu}] }
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
  set seen [dict create]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    set box [$guide getBox]
    if {[$box yMax] <= $low || [$box yMin] >= $high} continue
    foreach cut $cuts {
      if {[$box xMin] <= $cut && [$box xMax] > $cut} { dict set seen "$cut $layer" 1 }
    }
  }
  foreach key [dict keys $seen] { dict incr crossing $key }
}
set tracks [dict create M2 [expr {7.0 / 0.27}] M4 [expr {1 / 0.048}] M6 [expr {1 / 0.064}]]
set file [open $out/spine.txt w]
puts $file [format "Spine from y %.2f to %.2f um; nets crossing each cut on M2, M4 and M6 against their tracks" $spine_low $spine_high]
puts $file [format "%8s %6s %6s %6s %7s %7s" x_um M2 M4 M6 total share]
set capacity [expr {($spine_high - $spine_low) * ([dict get $tracks M2] + [dict get $tracks M4] + [dict get $tracks M6])}]
set worst 0
foreach cut $cuts {
  set counts [lmap layer $layers {expr {[dict exists $crossing "$cut $layer"] ? [dict get $crossing "$cut $layer"] : 0}}]
  set total [tcl::mathop::+ {*}$counts]
  set share [expr {100.0 * $total / $capacity}]
  set worst [expr {max($worst, $share)}]
  puts $file [format "%8.0f %6d %6d %6d %7d %6.1f%%" [expr {$cut / $dbu}] {*}$counts $total $share]
}
puts $file [format "Tracks over the spine: %.0f; the fullest cut uses %.1f%%" $capacity $worst]
close $file
puts "placed_report: done, reports in $out"
