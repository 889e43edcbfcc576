# Floorplan geometry of anemone_lra

# Sizes in microns
namespace eval geometry {
  variable bump_pitch 45.0
  variable bump_size 15.0
  variable edge 1.08
  variable macro_margin 1.08
  variable row 0.27
  variable site 0.054
  variable tile_channel_max 12.0
  variable tile_channel_min 8.0
  variable tile_grid 0.192
  variable m7_track 0.064
  variable m7_pitch_range {6.0 8.0}
  variable sram_grid 2.16
  variable west_channel_min 20.0
  variable east_channel_min 20.0
  variable bank_gap 4.32
  variable spine_min 40.0
  variable mouth_min 40.0
  variable aspect 3.0
}

proc geometry::lef_size {path macro} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "MACRO $macro" $text]
  if {$start < 0 || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [string range $text $start end] -> width height]} {
    error "geometry: no SIZE for $macro in $path"
  }
  list $width $height
}

proc geometry::snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc geometry::snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc geometry::fmt {value} { format %.3f $value }

# Choose the tile pitch
# The pitch is a whole number of M7 power pairs, each a whole number of M7
# tracks, and a multiple of the tile grid, so that every tile lands on the same
# M5 and M7 tracks and sees the same M7 crossings. The widest channel up to the
# limit wins.
proc geometry::tile_pitch {tile_width} {
  variable tile_channel_max
  variable tile_channel_min
  variable tile_grid
  variable m7_track
  variable m7_pitch_range
  lassign $m7_pitch_range low high
  set best {}
  set kmin [expr {int(ceil($low / $m7_track))}]
  set kmax [expr {int(floor($high / $m7_track))}]
  for {set k $kmin} {$k <= $kmax} {incr k} {
    set pair [expr {$k * $m7_track}]
    for {set n 1} {$n * $pair <= $tile_width + $tile_channel_max + 1e-9} {incr n} {
      set pitch [expr {$n * $pair}]
      set channel [expr {$pitch - $tile_width}]
      if {$channel < $tile_channel_min - 1e-9 || $channel > $tile_channel_max + 1e-9} continue
      set units [expr {$pitch / $tile_grid}]
      if {abs($units - round($units)) > 1e-6} continue
      if {$best eq "" || $channel > [lindex $best 2] + 1e-9} { set best [list $pitch $pair $channel $n] }
    }
  }
  if {$best eq ""} { error "geometry: no tile pitch for a tile $tile_width um wide" }
  return $best
}

proc geometry::compute {tile_lef platform_dir} {
  variable bump_pitch
  variable edge
  variable macro_margin
  variable row
  variable site
  variable tile_grid
  variable sram_grid
  variable west_channel_min
  variable east_channel_min
  variable bank_gap
  variable spine_min
  variable mouth_min
  variable aspect
  variable g

  lassign [lef_size $tile_lef lra_tile] tile_width tile_height
  lassign [lef_size $platform_dir/lef/fakeram7_256x256.lef fakeram7_256x256] wide_width sram_height
  lassign [lef_size $platform_dir/lef/fakeram_256x128.lef fakeram_256x128] narrow_width -
  lassign [tile_pitch $tile_width] pitch pair channel pairs
  set bank_width [expr {$narrow_width + $bank_gap + $wide_width}]

  # Width: both SRAM columns, the two pin channels and four tiles, then the
  # bump pitch above that
  set inner [expr {$edge + $macro_margin}]
  set least [expr {2 * $inner + $wide_width + $west_channel_min + 3 * $pitch + $tile_width \
                     + $east_channel_min + $bank_width}]
  set die_width [snap_up $least $bump_pitch]

  # Height: two tile rows and the spine, two SRAMs and the mouth between
  # them, and the aspect ratio, then the bump pitch above that
  set by_tiles [expr {2 * $inner + 2 * $tile_height + $spine_min}]
  set by_srams [expr {2 * $inner + 2 * $sram_height + $mouth_min}]
  set die_height [snap_up [expr {max($by_tiles, $by_srams, $die_width / $aspect)}] $bump_pitch]

  # Core: rows on the site grid inside the edge
  set core_x0 $edge
  set core_y0 $edge
  set core_x1 [expr {$edge + [snap_down [expr {$die_width - 2 * $edge}] $site]}]
  set core_y1 [expr {$edge + [snap_down [expr {$die_height - 2 * $edge}] $row]}]

  # Columns, west to east; the two SRAM channels share the spare width
  set spare [expr {$die_width - $least}]
  set qr_x [expr {$core_x0 + $macro_margin}]
  set tile_x0 [snap_up [expr {$qr_x + $wide_width + $west_channel_min + $spare / 2}] $tile_grid]
  set bank_x1 [expr {$core_x1 - $macro_margin}]
  set narrow_x [expr {$bank_x1 - $bank_width}]
  set wide_x [expr {$bank_x1 - $wide_width}]
  set east_channel [expr {$narrow_x - ($tile_x0 + 3 * $pitch + $tile_width)}]
  if {$east_channel < $east_channel_min - 1e-9} { error "geometry: east channel of $east_channel um" }

  # Rows, south to north
  set south_y [expr {$core_y0 + $macro_margin}]
  set north_tile_y [expr {$core_y1 - $macro_margin - $tile_height}]
  # A flipped SRAM puts its M4 pins on tracks half an M4 pitch off those of
  # an unflipped one, hence the odd multiple of half the SRAM grid.
  set half_grid [expr {$sram_grid / 2}]
  set north_sram_y [snap_down [expr {$core_y1 - $macro_margin - $sram_height - $half_grid}] $sram_grid]
  set north_sram_y [expr {$north_sram_y + $half_grid}]

  set g [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    tile [list $tile_width $tile_height] \
    tile_pitch $pitch tile_channel $channel \
    m7_pair_pitch $pair m7_pairs_per_tile $pairs \
    tile_x0 $tile_x0 south_tile_y $south_y north_tile_y $north_tile_y \
    qr_x $qr_x narrow_x $narrow_x wide_x $wide_x \
    south_sram_y $south_y north_sram_y $north_sram_y \
    sram_height $sram_height wide_width $wide_width narrow_width $narrow_width \
    west_channel [expr {$tile_x0 - $qr_x - $wide_width}] east_channel $east_channel \
    spine [list [expr {$south_y + $tile_height}] $north_tile_y] \
    mouth [list [expr {$south_y + $sram_height}] $north_sram_y] \
    bump_pitch $bump_pitch]
  return $g
}

# Placements: {kind index x y orientation}
# North tiles keep R0 with their ports on the south edge, facing the spine;
# south tiles are mirrored (MX). QR SRAMs face east (north R180, south MY),
# result SRAMs face west (north MX, south R0); each flip puts the address and
# control pins next to the spine.
proc geometry::placements {} {
  variable g
  set list {}
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {[dict get $g tile_x0] + $column * [dict get $g tile_pitch]}]
    lappend list [list tile $column $x [dict get $g north_tile_y] R0]
    lappend list [list tile [expr {$column + 4}] $x [dict get $g south_tile_y] MX]
  }
  lappend list [list qr 0 [dict get $g qr_x] [dict get $g south_sram_y] MY]
  lappend list [list qr 1 [dict get $g qr_x] [dict get $g north_sram_y] R180]
  lappend list [list result_wide 0 [dict get $g wide_x] [dict get $g south_sram_y] R0]
  lappend list [list result_wide 1 [dict get $g wide_x] [dict get $g north_sram_y] MX]
  lappend list [list result_narrow 0 [dict get $g narrow_x] [dict get $g south_sram_y] R0]
  lappend list [list result_narrow 1 [dict get $g narrow_x] [dict get $g north_sram_y] MX]
  return $list
}

# Clock path: the trunk from the port at the southwest corner up the west
# channel and along the spine's middle to its root, then the H-tree to the
# tile centres and the clock pins; lengths in um along the path
proc geometry::clock_path {} {
  variable g
  set port_x [expr {[dict get $g qr_x] + [dict get $g wide_width] + [dict get $g west_channel] / 2}]
  lassign [dict get $g spine] low high
  set middle [expr {($low + $high) / 2}]
  lassign [dict get $g tile] width height
  set pitch [dict get $g tile_pitch]
  set first [expr {[dict get $g tile_x0] + $width / 2}]
  set root [expr {$first + 1.5 * $pitch}]
  dict create port_x $port_x root_x $root root_y $middle \
    trunk [expr {$middle + $root - $port_x}] branch [expr {$pitch}] twig [expr {$pitch / 2}] \
    drop [expr {$middle - $low}]
}

# Bumps: {net x y}, a checkerboard with VDD at the southwest corner
proc geometry::bumps {} {
  variable g
  variable bump_pitch
  lassign [dict get $g die] x0 y0 x1 y1
  set list {}
  set columns [expr {int(round(($x1 - $x0) / $bump_pitch))}]
  set rows [expr {int(round(($y1 - $y0) / $bump_pitch))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend list [list $net [expr {$x0 + ($column + 0.5) * $bump_pitch}] [expr {$y0 + ($row + 0.5) * $bump_pitch}]]
    }
  }
  return $list
}

# Feed points for the drop analysis: on each bump, three on each of its four
# strips, 5 um apart
proc geometry::sources {net} {
  set points {}
  foreach bump [bumps] {
    lassign $bump name x y
    if {$name ne $net} continue
    foreach dx {-5 0 5} {
      foreach dy {-4.95 -1.65 1.65 4.95} { lappend points [format {["M9", %.1f, %.1f]} [expr {$x + $dx}] [expr {$y + $dy}]] }
    }
  }
  return "sources.$net = \[[join $points {, }]\]"
}

# Print a figure for make: tclsh geometry.tcl die|core|sources|clock|summary,
# with TILE_LEF and PLATFORM_DIR set; the flow's hooks source this file instead
if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
  set g [geometry::compute $env(TILE_LEF) $env(PLATFORM_DIR)]
  switch -- [lindex $argv 0] {
    die { puts [lmap v [dict get $g die] {geometry::fmt $v}] }
    core { puts [lmap v [dict get $g core] {geometry::fmt $v}] }
    sources { puts [geometry::sources VDD]; puts [geometry::sources VSS] }
    clock { dict for {key value} [geometry::clock_path] { puts "$key [geometry::fmt $value]" } }
    default {
      dict for {key value} $g { puts [format "%-18s %s" $key [lmap v $value {geometry::fmt $v}]] }
      foreach placement [geometry::placements] {
        lassign $placement kind index x y orientation
        puts [format "%-14s %d  %9.3f %9.3f  %s" $kind $index $x $y $orientation]
      }
    }
  }
}
