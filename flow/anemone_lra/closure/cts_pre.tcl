# Core clock trunk and H-tree of anemone_lra

source $::env(FLOW_COMMON)/closure/cts_pre.tcl
source $::env(PROJECT_ROOT)/flow/anemone_lra/geometry.tcl
set g [geometry::compute $::env(TILE_LEF) $::env(PLATFORM_DIR)]
set path [geometry::clock_path]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Find the tile clock pins
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "lra_tile"} {
    lappend tile_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $tile_pins] != 8} {
  utl::error FLW 9141 "clk reaches [llength $tile_pins] tile clock pins, not 8"
}

proc trunk_buffer {pins location name} {
  set inst [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -load_pins [get_pins $pins] \
    -location $location -buffer_name $name -net_name ${name}_net]
  return [get_full_name $inst]
}

# Build the H-tree from the tiles up
# A tap in the spine's middle under each tile column drives the clock pins
# of its north and south tile, and two branches drive two taps each.
set middle [dict get $path root_y]
set root_x [dict get $path root_x]
set pitch [dict get $g tile_pitch]
lassign [dict get $g tile] tile_width -
set taps {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {[dict get $g tile_x0] + $tile_width / 2 + $column * $pitch}]
  set pins [list u_tile_$column/clk u_tile_[expr {$column + 4}]/clk]
  lappend taps [trunk_buffer $pins [list $x $middle] clock_tap_$column]
}
set branches {}
foreach side {0 1} x [list [expr {$root_x - $pitch}] [expr {$root_x + $pitch}]] {
  set pins [list [lindex $taps [expr {2 * $side}]]/A [lindex $taps [expr {2 * $side + 1}]]/A]
  lappend branches [trunk_buffer $pins [list $x $middle] clock_branch_$side]
}
set root [trunk_buffer [list [lindex $branches 0]/A [lindex $branches 1]/A] [list $root_x $middle] clock_root]

# Run the trunk back to the port
# It runs north up the west channel and east along the spine's middle, with
# its first buffer next to the port and the rest at even steps of about the
# given spacing.
set port_x [dict get $path port_x]
set rise $middle
set length [expr {$rise + $root_x - $port_x}]
set steps [expr {max(2, round(($length - 3.0) / $::env(CLOCK_TRUNK_SPACING)))}]
set points {}
for {set step 0} {$step < $steps} {incr step} {
  set along [expr {3.0 + ($length - 3.0) * $step / $steps}]
  if {$along <= $rise} {
    lappend points [list $port_x $along]
  } else {
    lappend points [list [expr {$port_x + $along - $rise}] $middle]
  }
}
set previous $root
set index 0
foreach point [lreverse $points] {
  set previous [trunk_buffer [list $previous/A] $point clock_trunk_$index]
  incr index
}
utl::info FLW 9142 "clock trunk: [expr {$steps + 3}] levels of $::env(CLOCK_TRUNK_CELL) from the port to the tile pins"

# Hold the trunk off the port while the tree builder runs
# The builder took the trunk for slower than the timer does and delayed the
# top's own tree by some 140 ps to balance it. Built alone, the top's tree
# meets the tiles' registers, which lie the tile's insertion behind the
# pins. The hook after the tree joins the trunk to the port again.
set trunk_input [[$block findInst $previous] findITerm A]
$trunk_input disconnect
$trunk_input connect [odb::dbNet_create $block clock_trunk_held]

# Route the trunk wide, on M6 and M7, and keep it
# The widths are entries of the layers' tables of widths, 0.12 um on M4 and M5
# and 0.16 um (five tracks' worth) on M6 and M7, with the spacing that the
# tables give wires that wide. At twice the least width, which the tables
# lack, the router kept the least width on every wire of the trunk and the
# tile pins came 312.8 ps after the port (run p18). Routed alone on the placed
# top of p18, the wide trunk on M6 and M7 brought the pins 27 ps sooner than
# the same trunk at the least width (runs/top_clock_trunk_2.rst).
set trunk_nets {}
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(tap|branch|root|trunk)} [$inst getName]]} {
    lappend trunk_cells [$inst getName]
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
