# Core clock trunk of anemone_lra

source [file join [file dirname [info script]] geometry.tcl]
set g [geometry::compute $::env(TILE_LEF) $::env(PLATFORM_DIR)]
set path [geometry::clock_path]
set block [ord::get_db_block]

# Trunk settings
# SLVT BUFx12f about every 180 um on M6 and M7 at twice the width and
# spacing brought the tile pins to 302 to 342 ps in a global-route estimate,
# against the 300 ps of the clock plan; LVT buffers or single-width wires
# took 40 ps more.
set cell BUFx12f_ASAP7_75t_SL
set spacing 180.0
set layers M6-M7

# Split the sinks of clk into tile pins and the top's own
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set own_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[[$iterm getInst] getMaster] getName] eq "lra_tile"} { lappend tile_pins $name } else { lappend own_pins $name }
}
if {[llength $tile_pins] != 8} { utl::error FLW 9141 "clk reaches [llength $tile_pins] tile clock pins, not 8" }

proc trunk_buffer {cell pins location name} {
  get_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
    -buffer_name $name -net_name ${name}_net]
}

# Build the H-tree from the tiles up
# A tap in the spine's middle under each tile column drives the clock pins
# of its north and south tile, two branches drive two taps each, and the
# root drives both branches and the top's own tree.
set middle [dict get $path root_y]
set root_x [dict get $path root_x]
set pitch [dict get $g tile_pitch]
lassign [dict get $g tile] tile_width -
set taps {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {[dict get $g tile_x0] + $tile_width / 2 + $column * $pitch}]
  set pins [list u_tile_$column/clk u_tile_[expr {$column + 4}]/clk]
  lappend taps [trunk_buffer $cell $pins [list $x $middle] clock_tap_$column]
}
set branches {}
foreach side {0 1} x [list [expr {$root_x - $pitch}] [expr {$root_x + $pitch}]] {
  set pins [list [lindex $taps [expr {2 * $side}]]/A [lindex $taps [expr {2 * $side + 1}]]/A]
  lappend branches [trunk_buffer $cell $pins [list $x $middle] clock_branch_$side]
}
set own_tap [trunk_buffer $cell $own_pins [list $root_x [expr {$middle + 3}]] clock_own]
set previous [trunk_buffer $cell [list [lindex $branches 0]/A [lindex $branches 1]/A $own_tap/A] \
  [list $root_x $middle] clock_root]

# Run the trunk back to the port
# It runs north up the west channel and east along the spine's middle, with
# its first buffer next to the port, whose outside driver is weak, and the
# rest evenly at about the spacing.
set port_x [dict get $path port_x]
set rise $middle
set length [expr {$rise + $root_x - $port_x}]
set points {}
set steps [expr {max(1, round(($length - 3.0) / $spacing))}]
for {set step 0} {$step < $steps} {incr step} {
  set along [expr {3.0 + ($length - 3.0) * $step / $steps}]
  if {$along <= $rise} {
    lappend points [list $port_x $along]
  } else {
    lappend points [list [expr {$port_x + $along - $rise}] $middle]
  }
}
set index 0
foreach point [lreverse $points] {
  set previous [trunk_buffer $cell [list $previous/A] $point clock_trunk_$index]
  incr index
}
utl::info FLW 9142 "clock trunk: [expr {[llength $points] + 4}] levels of $cell from the port to the tile pins"

# Route the trunk wide on M6 and M7
set trunk_nets [list [$clock_net getName]]
foreach net [$block getNets] {
  if {[regexp {^clock_(tap|branch|root|trunk)_} [$net getName]]} { lappend trunk_nets [$net getName] }
}
create_ndr -name clock_trunk -width [list $layers *2] -spacing [list $layers *2]
foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }
set_net_routing -layers $layers [get_nets $trunk_nets]
foreach name $trunk_nets { set_dont_touch [get_nets $name] }
foreach inst [$block getInsts] {
  if {[regexp {^clock_(tap|branch|root|trunk|own)_?} [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# Leave the trunk to itself in the tree builder
# The builder then makes trees only below the top's own tap, the clock
# gates behind it, and hclk.
set own_net [[[$block findInst $own_tap] findITerm Y] getNet]
set tree_nets [list [$own_net getName] [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
utl::info FLW 9143 "clock trunk: the tree builder takes [llength $tree_nets] nets below it"
