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
# they get a buffer of their own at their centroid, whose cell and input net
# are chosen to bring the port registers nearest their mean (below).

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
# Nets that those registers passed on their climb, by the same net
set early_passed [dict create]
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
      foreach try $tried {
        if {[lindex $try 0] ne [lindex $best 0]} {
          dict lappend early_passed [[lindex $best 0] getName] [lindex $try 0]
        }
      }
    }
  }
}

# Port registers of the plan's balance
# The registers that take the stream inputs or drive the stream outputs,
# found as the project's clock-tree check finds them.
proc early_port_pins {} {
  set found {}
  if {$::env(CLOCK_EARLY_PORT_INPUTS) ne ""} {
    lappend found {*}[get_fanout -flat -endpoints_only -from [get_ports $::env(CLOCK_EARLY_PORT_INPUTS)]]
  }
  if {$::env(CLOCK_EARLY_PORT_OUTPUTS) ne ""} {
    lappend found {*}[get_fanin -flat -startpoints_only -to [get_ports $::env(CLOCK_EARLY_PORT_OUTPUTS)]]
  }
  set pins [dict create]
  foreach pin $found {
    if {[catch {get_cells -quiet -of_objects $pin} instance] || $instance eq ""} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock"] {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  if {[dict size $pins] == 0} {
    utl::error FLW 9160 "no register takes or drives the ports $::env(CLOCK_EARLY_PORT_INPUTS) $::env(CLOCK_EARLY_PORT_OUTPUTS)"
  }
  return [dict values $pins]
}

# Largest distance of a port register's arrival from their mean
proc early_spread {pins} {
  set mean [early_mean $pins]
  set spread 0.0
  foreach pin $pins {
    set spread [expr {max($spread, abs([early_arrival $pin] - $mean))}]
  }
  return $spread
}

# Largest distance of some registers' arrivals from the port registers' mean
proc early_distance {pins ports} {
  set mean [early_mean $ports]
  set distance 0.0
  foreach pin $pins {
    set distance [expr {max($distance, abs([early_arrival $pin] - $mean))}]
  }
  return $distance
}

proc early_worst_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [early_slew $pin])}]
  }
  return $slew
}

# A buffer of their own for moved registers that see too much slew
# Its cell and the net that drives it are chosen together: each cell of
# CLOCK_EARLY_BUFFERS on the net that the registers climbed to, on up to
# CLOCK_EARLY_CLIMB nets above it through the tree builder's buffers, and on
# the nets that they passed on the way up. The
# pairs whose slew at the registers stays within CLOCK_EARLY_SLEW_PS, or
# within CLOCK_EARLY_SLEW_GIVE_PS of the least that any pair gives where
# none does, are the choice; of them, the pair that brings its own registers
# nearest the mean of all port registers (the plan's balance) is kept, and
# of pairs within 0.5 ps of that, the one with the least slew. Each buffer is
# chosen with the others as they stand, in two passes, since each moves the
# mean.
#
# In p25 a BUFx12f on the net that the registers had climbed to put them 30
# to 50 ps after the other port registers in sign-off. Where the registers
# lie far apart, the slew comes from the wire more than from the cell: in
# the first search, no pair brought the fifteen registers of
# clknet_13_0__f_clk under 66.9 ps, and choosing the least slew alone took
# the highest net, 85 ps early, with the port registers 64.3 ps from their
# mean in the flow's estimate.
#
# The nets passed on the climb are tried too, because a register far from a
# high net reads late there from its own slew. In p28b the three port
# registers of u_cfg_core climbed six nets to clknet_3_0_0_clk, where they
# read 474 ps under 657 ps of slew, and every net from there up put them
# 100 ps or more ahead of the other port registers once buffered (134 ps at
# SS in sign-off). The choice was then made by the spread of all port
# registers, which the worst group decides, so that the other buffers' tries
# tied and the least slew took the highest net, 70 to 100 ps early. Each
# buffer is now judged by its own registers.
set early_ports [early_port_pins]
set early_masters {}
foreach name $::env(CLOCK_EARLY_BUFFERS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 9159 "no cell $name among CLOCK_EARLY_BUFFERS"
  }
  lappend early_masters $master
}
utl::info FLW 9161 [format "port registers: %d, %.1f ps from their mean before their own buffers" \
  [llength $early_ports] [early_spread $early_ports]]

# Insert the buffers at their registers' centroids
set early_count 0
set early_buffers {}
dict for {net_name moved} $early_moved {
  set pins [lmap item $moved {lindex $item 0}]
  set slew [early_worst_slew $pins]
  if {$slew <= $::env(CLOCK_EARLY_SLEW_PS)} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach item $moved {
    set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $item 0]]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $moved]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $moved]}]
  }
  set units [$block getDbUnitsPerMicron]
  set start [early_mean $pins]
  set buffer [insert_buffer -buffer_cell [[lindex $early_masters 0] getName] -load_pins $pins \
    -location [list [expr {$x / $units}] [expr {$y / $units}]] \
    -buffer_name clkbuf_early_$early_count -net_name clknet_early_$early_count]
  incr early_count
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  set buffer [$block findInst $buffer_name]
  set input [$buffer findITerm A]
  # Nets to try, from the registers' own upwards
  set nets [list [$input getNet]]
  while {[llength $nets] <= $::env(CLOCK_EARLY_CLIMB)} {
    set driver [early_driver [lindex $nets end]]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    lappend nets [[[$driver getInst] findITerm A] getNet]
  }
  if {[dict exists $early_passed $net_name]} {
    foreach net [lsort -unique [dict get $early_passed $net_name]] {
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  # Record the nets for the choice on routed wires
  odb::dbStringProperty_create $buffer early_nets [join [lmap net $nets {$net getName}]]
  lappend early_buffers [list $buffer $pins $nets $net_name $slew $start]
}
if {[llength $early_buffers] > 0} {
  estimate_parasitics -placement
}

# Choose each buffer's cell and net
foreach pass {1 2} {
  foreach entry $early_buffers {
    lassign $entry buffer pins nets
    set input [$buffer findITerm A]
    set tries {}
    foreach net $nets {
      $input disconnect
      $input connect $net
      foreach master $early_masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        lappend tries [list $net $master [early_worst_slew $pins] [early_mean $pins] [early_spread $early_ports] \
          [early_distance $pins $early_ports]]
      }
    }
    set least [tcl::mathfunc::min {*}[lmap try $tries {lindex $try 2}]]
    set allowed [expr {max($::env(CLOCK_EARLY_SLEW_PS), $least + $::env(CLOCK_EARLY_SLEW_GIVE_PS))}]
    set best ""
    foreach try $tries {
      lassign $try - - try_slew - - try_distance
      if {$try_slew > $allowed} {
        continue
      }
      if {$best eq ""} {
        set best $try
        continue
      }
      lassign $best - - best_slew - - best_distance
      if {$try_distance < $best_distance - 0.5 || ($try_distance < $best_distance + 0.5 && $try_slew < $best_slew)} {
        set best $try
      }
    }
    lassign $best best_net best_master
    $input disconnect
    $input connect $best_net
    $buffer swapMaster $best_master
    estimate_parasitics -placement
    foreach try $tries {
      lassign $try net master try_slew try_mean try_spread try_distance
      utl::info FLW 9162 [format "pass %d, %s as %s on %s: slew %.1f ps, mean clock %.1f ps, its registers %.1f ps and all port registers %.1f ps from their mean" \
        $pass [$buffer getName] [$master getName] [$net getName] $try_slew $try_mean $try_distance $try_spread]
    }
  }
}
foreach entry $early_buffers {
  lassign $entry buffer pins nets net_name slew start
  utl::info FLW 9157 [format "%s: %d cells from %s, slew %.1f to %.1f ps, mean clock %.1f to %.1f ps, as %s on %s" \
    [$buffer getName] [llength $pins] $net_name $slew [early_worst_slew $pins] $start [early_mean $pins] \
    [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
}
utl::info FLW 9163 [format "port registers %.1f ps from their mean after their own buffers" [early_spread $early_ports]]
