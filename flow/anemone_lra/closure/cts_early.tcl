# Earlier clock for chosen clock gates and registers
#
# Each entry of CLOCK_EARLY_GATES names cells by a pattern: clock gates,
# whose registers all follow, or single registers. Each such cell is moved
# up the top's tree, one buffer at a time, and left on the net whose arrival
# at its clock pin comes nearest to CLOCK_EARLY_PS ps before the one that the
# tree builder gave it; an entry given as PATTERN:PS aims at PS ps of its
# own. The repair that follows mends the hold of the registers' own inputs.

proc early_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 9152 "[get_full_name $pin] has no clock arrival ($value)"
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
foreach entry $::env(CLOCK_EARLY_GATES) {
  lassign [split $entry :] pattern early
  if {$early eq ""} {
    set early $::env(CLOCK_EARLY_PS)
  }
  if {![string is double -strict $early]} {
    utl::error FLW 9155 "$pattern: $early is not a time in ps"
  }
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    utl::error FLW 9153 "no clock gate or register matches $pattern"
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    set gate [sta::sta_to_db_inst $cell]
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin eq "NULL"} {
      utl::error FLW 9156 "$name has no pin CLK"
    }
    set sta_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set start [early_arrival $sta_pin]
    set goal [expr {$start - $early}]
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
      set now [early_arrival $sta_pin]
      lappend tried [list $up $now]
    }
    # Keep the net nearest the goal
    set best [lindex $tried 0]
    foreach try $tried {
      if {abs([lindex $try 1] - $goal) < abs([lindex $best 1] - $goal)} {
        set best $try
      }
    }
    if {[$clock_pin getNet] ne [lindex $best 0]} {
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      estimate_parasitics -placement
    }
    utl::info FLW 9154 [format "%s: clock from %.1f to %.1f ps (aim %.1f), on %s, %d nets tried" \
      $name $start [early_arrival $sta_pin] $goal [[lindex $best 0] getName] [llength $tried]]
  }
}
