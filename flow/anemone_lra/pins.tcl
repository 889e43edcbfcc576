# Pin placement of anemone_lra

source [file join [file dirname [info script]] geometry.tcl]
set g [geometry::compute $::env(TILE_LEF) $::env(PLATFORM_DIR)]
set block [ord::get_db_block]

proc ports_like {patterns} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# Streams in the spine's mouths
# Matrices enter on the west edge and results leave on the east edge, both
# between the SRAM columns, so that their wires run straight into the spine.
lassign [dict get $g mouth] mouth_low mouth_high
set mouth [format "%.3f-%.3f" [expr {$mouth_low + 2}] [expr {$mouth_high - 2}]]
set_io_pin_constraint -pin_names [ports_like {mat_*}] -region left:$mouth
set_io_pin_constraint -pin_names [ports_like {res_*}] -region right:$mouth

# Put the reset-gated outputs at the south ends of the mouths
# mat_ready and res_valid fall in the cycle that rst_n is asserted, so their
# wires from the south edge must be as short as the floorplan allows.
lassign [dict get $g die] - - die_width -
place_pin -pin_name mat_ready -layer M4 -location [list 0 [expr {$mouth_low + 2}]] -force_to_die_boundary
place_pin -pin_name res_valid -layer M4 -location [list $die_width [expr {$mouth_low + 2}]] -force_to_die_boundary

# Core clock at the southwest corner
# It enters below the west channel, which carries the trunk north into the
# spine.
set west_channel_middle [expr {[dict get $g qr_x] + [dict get $g wide_width] + [dict get $g west_channel] / 2}]
place_pin -pin_name clk -layer M5 -location [list $west_channel_middle 0] -force_to_die_boundary

# AHB-Lite, fabric clock, core reset and scan on the south edge
# They gather under the middle channel of the south row, which leads to the
# spine's middle, where the AHB registers sit. The core reset reaches
# mat_ready and res_valid within the cycle, so it enters halfway between the
# two edges.
set tile_width [lindex [dict get $g tile] 0]
set channel_middle [expr {[dict get $g tile_x0] + 2 * [dict get $g tile_pitch] - [dict get $g tile_channel] / 2}]
place_pin -pin_name hclk -layer M5 -location [list $channel_middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$channel_middle - 1}] 0] -force_to_die_boundary
set south [format "%.3f-%.3f" [expr {$channel_middle - 40}] [expr {$channel_middle + 40}]]
set_io_pin_constraint -pin_names [ports_like {h* scan_* test_mode}] -region bottom:$south
