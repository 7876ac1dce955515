# Layout picture of the whole block

if {[info exists ::env(PICTURE_DB)]} {
    read_db $::env(PICTURE_DB)
} else {
    read_db $::env(RESULTS_DIR)/6_final.odb
}

# Supply nets, taps and fill hide the cells, so they are left out. With
# PICTURE_ROUTING=0 the signal wires are left out too, so that the macros,
# the placed cells and the pins can be seen.
if {![info exists ::env(PICTURE_ROUTING)]} {
    set ::env(PICTURE_ROUTING) 1
}
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    if {!$::env(PICTURE_ROUTING)} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -width 1000 $::env(PICTURE)
} false
