# Earlier clock for chosen clock gates and registers
#
# Each entry of CLOCK_EARLY_GATES names cells by a pattern: clock gates,
# whose registers all follow, or single registers. Each such cell is moved
# up the top's tree, one buffer at a time, and left on the net whose arrival
# at its clock pin comes nearest to CLOCK_EARLY_PS ps before the one that the
# tree builder gave it; an entry given as PATTERN:PS aims at PS ps of its
# own. The repair that follows mends the hold of the registers' own inputs.
#
# Registers hung on a higher net load its buffer on top of the buffers that it
# drives already. In p24, fifteen port registers moved onto one net of a
# BUFx4f that drives seven leaf buffers, and their clock pins saw 130 ps of
# slew at SS and 96 ps at TT, where sign-off allows 60 ps at TT. So where
# the moved registers on one net see more than CLOCK_EARLY_SLEW_PS ps of slew,
# they get a buffer of their own (CLOCK_EARLY_BUFFER) at their centroid,
# whose input then climbs the tree in the same way, to the net that brings
# their mean arrival nearest their mean aim.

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

proc early_slew {pin} {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 9158 "[get_full_name $pin] has no clock slew ($value)"
  }
  return $value
}

proc early_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [early_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set block [ord::get_db_block]
# Moved registers by the net that they now hang on: {pin aim} each
set early_moved [dict create]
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
    # A clock gate's own clock pin is no register's, and the dispatch word
    # gate hangs on the trunk's nets, where its buffer could climb no further
    # and would only come later
    if {[lindex $best 0] ne [lindex $tried 0 0] && ![string match ICG* [[$gate getMaster] getName]]} {
      dict lappend early_moved [[lindex $best 0] getName] [list $sta_pin $goal]
    }
  }
}

# A buffer of their own for moved registers that see too much slew
set early_count 0
dict for {net_name moved} $early_moved {
  set pins [lmap item $moved {lindex $item 0}]
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [early_slew $pin])}]
  }
  if {$slew <= $::env(CLOCK_EARLY_SLEW_PS)} {
    continue
  }
  set goal 0.0
  set x 0.0
  set y 0.0
  foreach item $moved {
    set goal [expr {$goal + [lindex $item 1] / [llength $moved]}]
    set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $item 0]]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $moved]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $moved]}]
  }
  set units [$block getDbUnitsPerMicron]
  set start [early_mean $pins]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_EARLY_BUFFER) -load_pins $pins \
    -location [list [expr {$x / $units}] [expr {$y / $units}]] \
    -buffer_name clkbuf_early_$early_count -net_name clknet_early_$early_count]
  incr early_count
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  set buffer [$block findInst $buffer_name]
  set input [$buffer findITerm A]
  estimate_parasitics -placement
  set now [early_mean $pins]
  set tried [list [list [$input getNet] $now]]
  while {$now > $goal} {
    set driver [early_driver [$input getNet]]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set up [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $up
    estimate_parasitics -placement
    set now [early_mean $pins]
    lappend tried [list $up $now]
  }
  set best [lindex $tried 0]
  foreach try $tried {
    if {abs([lindex $try 1] - $goal) < abs([lindex $best 1] - $goal)} {
      set best $try
    }
  }
  if {[$input getNet] ne [lindex $best 0]} {
    $input disconnect
    $input connect [lindex $best 0]
    estimate_parasitics -placement
  }
  set after 0.0
  foreach pin $pins {
    set after [expr {max($after, [early_slew $pin])}]
  }
  utl::info FLW 9157 [format "%s: %d cells from %s, slew %.1f to %.1f ps, mean clock %.1f to %.1f ps (aim %.1f), on %s" \
    [$buffer getName] [llength $pins] $net_name $slew $after $start [early_mean $pins] $goal \
    [[lindex $best 0] getName]]
}
