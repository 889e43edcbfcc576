# Port registers' own clock buffers, chosen again on routed wires
#
# The clock tree step gives some port registers a buffer of their own and
# chooses its cell and input net on the placement estimate, which read the
# groups of p28d up to 25 ps off their routed arrival. Here every such buffer
# whose registers lie more than ECO_BALANCE_PS from the port registers' mean
# tries each cell of ECO_BALANCE_BUFFERS on each net that the tree step
# recorded for it, routed and extracted in a trial that is then undone. The
# pair that brings its registers nearest the mean is kept, if their clock
# slew stays within ECO_BALANCE_SLEW_PS and the worst setup and hold slack
# and the routing markers get no worse.

proc balance_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 9181 "[get_full_name $pin] has no clock arrival ($value)"
  }
  return $value
}

proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [balance_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_distance {pins ports} {
  set mean [balance_mean $ports]
  set distance 0.0
  foreach pin $pins {
    set distance [expr {max($distance, abs([balance_arrival $pin] - $mean))}]
  }
  return $distance
}

proc balance_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# Find the port registers as the clock tree step does
proc balance_port_pins {} {
  set found {}
  lappend found {*}[get_fanout -flat -endpoints_only -from [get_ports $::env(ECO_BALANCE_INPUTS)]]
  lappend found {*}[get_fanin -flat -startpoints_only -to [get_ports $::env(ECO_BALANCE_OUTPUTS)]]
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
    utl::error FLW 9182 "no register takes or drives the ports of ECO_BALANCE_INPUTS and ECO_BALANCE_OUTPUTS"
  }
  return [dict values $pins]
}

# Clock pins that a buffer drives
proc balance_loads {buffer} {
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc balance_worst {result key} {
  if {[dict exists $result $key]} {
    return [dict get $result $key]
  }
  return 0
}

set balance_block [ord::get_db_block]
set balance_ports [balance_port_pins]
set balance_masters {}
foreach name $::env(ECO_BALANCE_BUFFERS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 9183 "no cell $name among ECO_BALANCE_BUFFERS"
  }
  lappend balance_masters $master
}
set balance_extract [list -ext_model_file $::env(ECO_RCX)]

# Open the session of edits, and read where it starts
set balance_start [follow_edits -detailed -extract_args $balance_extract]
set balance_setup [balance_worst $balance_start setup]
set balance_hold [balance_worst $balance_start hold]
set balance_markers [balance_worst $balance_start violations]
utl::info FLW 9184 [format "port registers %.1f ps from their mean on routed wires; setup %s, hold %s, %s markers" \
  [balance_distance $balance_ports $balance_ports] $balance_setup $balance_hold $balance_markers]

set balance_buffers {}
foreach inst [$balance_block getInsts] {
  if {[string match clkbuf_early_* [$inst getName]]} {
    lappend balance_buffers [$inst getName]
  }
}
set balance_buffers [lsort $balance_buffers]
foreach name $balance_buffers {
  set buffer [$balance_block findInst $name]
  set pins [balance_loads $buffer]
  set distance [balance_distance $pins $balance_ports]
  if {$distance <= $::env(ECO_BALANCE_PS)} {
    utl::info FLW 9185 [format "%s: %d registers %.1f ps from the mean, kept" $name [llength $pins] $distance]
    continue
  }
  set property [odb::dbStringProperty_find $buffer early_nets]
  if {$property eq "NULL"} {
    utl::warn FLW 9186 "$name has no nets recorded by the clock tree step, kept"
    continue
  }
  set input [$buffer findITerm A]
  set now_net [$input getNet]
  set now_master [$buffer getMaster]
  set best [list $now_net $now_master $distance [balance_slew $pins]]

  # Try each pair in a trial of its own
  foreach net_name [$property getValue] {
    set net [$balance_block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach master $balance_masters {
      if {$net eq $now_net && $master eq $now_master} {
        continue
      }
      begin_trial
      $input disconnect
      $input connect $net
      $buffer swapMaster $master
      set result [follow_edits -detailed -extract_args $balance_extract]
      set try_distance [balance_distance $pins $balance_ports]
      set try_slew [balance_slew $pins]
      set fits [expr {$try_slew <= $::env(ECO_BALANCE_SLEW_PS)
        && [balance_worst $result setup] >= min($balance_setup, $::env(ECO_SETUP_MARGIN))
        && [balance_worst $result hold] >= min($balance_hold, $::env(ECO_HOLD_MARGIN))
        && [balance_worst $result violations] <= $balance_markers}]
      end_trial -undo
      utl::info FLW 9187 [format "%s as %s on %s: registers %.1f ps from the mean, slew %.1f ps, setup %s, hold %s%s" \
        $name [$master getName] $net_name $try_distance $try_slew [balance_worst $result setup] \
        [balance_worst $result hold] [expr {$fits ? "" : ", refused"}]]
      if {$fits && $try_distance < [lindex $best 2] - 0.5} {
        set best [list $net $master $try_distance $try_slew]
      }
    }
  }

  # Keep the best pair
  lassign $best best_net best_master best_distance best_slew
  if {$best_net ne $now_net || $best_master ne $now_master} {
    $input disconnect
    $input connect $best_net
    $buffer swapMaster $best_master
    set result [follow_edits -detailed -extract_args $balance_extract]
    set balance_setup [balance_worst $result setup]
    set balance_hold [balance_worst $result hold]
    set balance_markers [balance_worst $result violations]
  }
  utl::info FLW 9188 [format "%s: registers from %.1f to %.1f ps from the mean, as %s on %s" \
    $name $distance [balance_distance $pins $balance_ports] [$best_master getName] [$best_net getName]]
}

# Close the session of edits
global_route -end_incremental
extract_parasitics -ext_model_file $::env(ECO_RCX) -for_timing
utl::info FLW 9189 [format "port registers %.1f ps from their mean after the choice" \
  [balance_distance $balance_ports $balance_ports]]
