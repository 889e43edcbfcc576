# Picture of the placed top

foreach lef $env(PICTURE_LEFS) { read_lef $lef }
read_def $env(PICTURE_DEF)

# Show cells, macros and pins without the grid
# The straps on M7 to M9 and the supply nets cover the whole die, so they
# are left out. Cells smaller than a pixel are not drawn, hence the fine
# resolution; make shrinks the picture afterwards.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M7 M8 M9 V7 V8 Pad} { gui::set_display_controls "Layers/$layer" visible false }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area [list 0 0 {*}[lrange [ord::get_die_area] 2 3]] -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
} false
