# Layout picture

read_db $::env(PICTURE_ODB)

# draw cells, macros and blockages, with signal nets only where asked
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(PICTURE_NETS)]} {
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}

gui::show "draw_picture" false
