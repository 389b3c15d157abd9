gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.12 $::env(IMAGE_OUT)
