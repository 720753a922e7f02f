# Layers and instances shown in the committed pictures
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit

set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / 1000.0}]
save_image -resolution [expr {$width_um / $::env(PIXELS)}] $::env(IMAGE)
gui::hide
