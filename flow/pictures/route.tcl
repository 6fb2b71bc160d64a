foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# DISPLAY
# Signal wires by layer over the macros' outlines, without the supply grid and the standard cells.
proc draw {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::fit
    save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
}
gui::show draw false
