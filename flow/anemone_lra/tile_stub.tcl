# Stand-in abstract of lra_tile

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TILE_STUB_DIR)
set tile_flow $::env(TILE_FLOW_DIR)

# Take the die and core from the tile's own flow settings
set settings [dict create]
set file [open $tile_flow/config.mk]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(DIE_AREA|CORE_AREA)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {DIE_AREA CORE_AREA} {
  if {![dict exists $settings $name]} { error "tile_stub: $tile_flow/config.mk sets no $name" }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $out/lra_tile_ports.v
link_design lra_tile

# Floorplan, pins and grid by the tile's own scripts
# The netlist has ports only, so the pins are placed without cells to pull
# them; their side, layer and the clock's place are the tile's.
initialize_floorplan -die_area [dict get $settings DIE_AREA] -core_area [dict get $settings CORE_AREA] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $tile_flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5
source $tile_flow/pdn.tcl
pdngen

# Write the abstract as the flow does for a hardened block
write_abstract_lef -bloat_occupied_layers $out/lra_tile.lef
puts "tile_stub: wrote $out/lra_tile.lef, die [dict get $settings DIE_AREA]"
