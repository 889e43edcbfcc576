# Threshold recovery on the routed database
#
# The plan allows at most 25% of a level's standard cells in SLVT. The
# repairs take the fastest cells for slew, load and setup, and left the top
# of p25 at 25.2% (14,372 of its 34,992 SLVT cells were buffers of the slew
# and load repair). Here SLVT cells with setup slack to spare take their LVT
# twin, which has the same outline and pins, so that no wire moves. A cell
# is a candidate when it is no clock cell, is not held by set_dont_touch, has
# an LVT twin of the same size, and the worst setup slack through its pins
# is at least VT_RECOVER_SLACK_PS. The candidates with the most slack go
# first, in batches; a batch that brings the worst setup slack under
# VT_RECOVER_SETUP_PS (or under the slack before the step, where that was
# lower), the worst hold slack lower by more than 0.1 ps, or more slew, load
# or fanout misses is
# put back, and smaller batches follow. The step stops once the share is at
# or under VT_RECOVER_SHARE percent, counted as the project's SLVT check
# counts it (every core cell but taps, fillers and antenna cells).
#
# It runs inside the repair's session, with both corners, the constraints
# and the wires extracted after the repair loaded for timing. The wires stay
# as they are, so that extraction holds after the swaps.

proc vt_counts {block} {
  set counted 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    incr counted
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $counted $slvt]
}

proc vt_number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 9171 "threshold recovery: $what reads '$value'"
  }
  return $value
}

proc vt_state {} {
  return [list [vt_number [sta::time_sta_ui [sta::worst_slack_cmd max]] "worst setup slack"] \
    [vt_number [sta::time_sta_ui [sta::worst_slack_cmd min]] "worst hold slack"] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]]
}

foreach name {VT_RECOVER_SHARE VT_RECOVER_SLACK_PS VT_RECOVER_SETUP_PS VT_RECOVER_BATCH} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 9170 "threshold recovery: $name is not set to a number"
  }
}
set vt_block [ord::get_db_block]
set vt_db [ord::get_db]
lassign [vt_counts $vt_block] vt_counted vt_slvt
set vt_allowed [expr {int(floor($::env(VT_RECOVER_SHARE) * $vt_counted / 100.0))}]
set vt_need [expr {$vt_slvt - $vt_allowed}]
utl::info FLW 9172 [format "threshold recovery: %d of %d cells SLVT (%.2f%%), aim at most %d (%.2f%%)" \
  $vt_slvt $vt_counted [expr {100.0 * $vt_slvt / $vt_counted}] $vt_allowed $::env(VT_RECOVER_SHARE)]

if {$vt_need > 0} {
  # Candidates by their worst setup slack
  set vt_candidates {}
  foreach inst [$vt_block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore] || ![string match *_SL $name] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [$vt_db findMaster "[string range $name 0 end-3]_L"]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      continue
    }
    set clock 0
    set slack 1e30
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {$clock} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[get_property $pin is_clock]} {
        set clock 1
        break
      }
      set value [get_property $pin slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
    # A cell with no timed output (a tie cell, an unread output) is left
    if {$clock || $slack > 1e6 || $slack < $::env(VT_RECOVER_SLACK_PS)} {
      continue
    }
    lappend vt_candidates [list $slack $inst $twin $master]
  }
  set vt_candidates [lsort -real -decreasing -index 0 $vt_candidates]
  utl::info FLW 9173 [format "threshold recovery: %d candidates with at least %.0f ps of setup slack" \
    [llength $vt_candidates] $::env(VT_RECOVER_SLACK_PS)]

  lassign [vt_state] setup_before hold_before misses_before
  set setup_floor [expr {min($::env(VT_RECOVER_SETUP_PS), $setup_before)}]
  set batch [expr {int($::env(VT_RECOVER_BATCH))}]
  set next 0
  set swapped 0
  set refused 0
  while {$swapped < $vt_need && $next < [llength $vt_candidates] && $batch >= 1} {
    set size [expr {min($batch, $vt_need - $swapped)}]
    set group [lrange $vt_candidates $next [expr {$next + $size - 1}]]
    foreach candidate $group {
      lassign $candidate - inst twin -
      $inst swapMaster $twin
    }
    lassign [vt_state] setup hold misses
    if {$setup < $setup_floor || $hold < $hold_before - 0.1 || $misses > $misses_before} {
      foreach candidate $group {
        lassign $candidate - inst - master
        $inst swapMaster $master
      }
      incr refused [llength $group]
      utl::info FLW 9174 [format "threshold recovery: batch of %d put back (setup %.1f, hold %.1f ps, %d misses)" \
        [llength $group] $setup $hold $misses]
      if {$batch == 1} {
        incr next
      } else {
        set batch [expr {$batch / 2}]
      }
      continue
    }
    incr next [llength $group]
    incr swapped [llength $group]
  }
  lassign [vt_state] setup hold misses
  lassign [vt_counts $vt_block] vt_counted vt_slvt
  utl::info FLW 9175 [format "threshold recovery: %d cells to LVT, %d put back; %d of %d SLVT (%.2f%%); setup %.1f to %.1f ps, hold %.1f to %.1f ps, misses %d to %d" \
    $swapped $refused $vt_slvt $vt_counted [expr {100.0 * $vt_slvt / $vt_counted}] \
    $setup_before $setup $hold_before $hold $misses_before $misses]
  if {$swapped < $vt_need} {
    utl::warn FLW 9176 "threshold recovery: [expr {$vt_need - $swapped}] cells short of the aim"
  }
}
