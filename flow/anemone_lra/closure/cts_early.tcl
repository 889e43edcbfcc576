# Earlier clock for the registers behind chosen clock gates
#
# Each gate in CLOCK_EARLY_GATES is moved up the top's tree, one buffer at a
# time, and left on the net whose arrival at its clock pin comes nearest to
# CLOCK_EARLY_PS ps before the one that the tree builder gave it. The
# repair that follows mends the hold of the registers' own inputs.

proc early_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 9152 "$pin has no clock arrival ($value)"
  }
  return $value
}

proc early_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set ::clock_tree_built 1
source $::env(CLOSURE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
foreach name $::env(CLOCK_EARLY_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 9153 "no clock gate $name"
  }
  set clock_pin [$gate findITerm CLK]
  set start [early_arrival $name/CLK]
  set goal [expr {$start - $::env(CLOCK_EARLY_PS)}]
  set tried [list [list [$clock_pin getNet] $start]]
  set now $start
  # Climb through the tree builder's buffers only, never into the trunk or
  # past the port
  while {$now > $goal} {
    set driver [early_driver [$clock_pin getNet]]
    if {$driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]]} {
      break
    }
    set up [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $up
    estimate_parasitics -placement
    set now [early_arrival $name/CLK]
    lappend tried [list $up $now]
  }
  # Keep the net nearest the goal
  set best [lindex $tried 0]
  foreach entry $tried {
    if {abs([lindex $entry 1] - $goal) < abs([lindex $best 1] - $goal)} {
      set best $entry
    }
  }
  if {[$clock_pin getNet] ne [lindex $best 0]} {
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    estimate_parasitics -placement
  }
  utl::info FLW 9154 [format "%s: clock from %.1f to %.1f ps (aim %.1f), on %s, %d nets tried" \
    $name $start [early_arrival $name/CLK] $goal [[lindex $best 0] getName] [llength $tried]]
}
