# Picture of a placed layout

foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Show cells, pins and supply straps, without the rails
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M2" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
} false
