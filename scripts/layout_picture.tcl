# Picture of a placed or routed level, drawn offscreen
read_db $::env(DATABASE)
gui::show "source [file dirname [info script]]/layout_picture_draw.tcl" false
