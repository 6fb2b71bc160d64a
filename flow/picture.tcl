foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# GLOBAL ROUTE
# The congestion map comes from a global route of the same layers and adjustments as the flow's. Its
# usage by gcell is written as a table, because a picture of every gcell does not compress.
if {$::env(VIEW) eq "congestion"} {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion -congestion_iterations 30
}

# DISPLAY
# The viewer draws only once it is open, so the settings run inside it.
proc draw {} {
    # Macros and pins, without the supply grid.
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false

    # Cells are too small to draw at this scale, so placement shows as a density map in 4 um bins.
    gui::set_display_controls "Instances/StdCells/*" visible false
    if {$::env(VIEW) eq "congestion"} {
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    } else {
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        gui::set_heatmap Placement GridX 4
        gui::set_heatmap Placement GridY 4
    }

    gui::fit
    if {$::env(VIEW) eq "congestion"} {
        gui::dump_heatmap Routing $::env(TABLE)
    } else {
        save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
    }
}
gui::show draw false
