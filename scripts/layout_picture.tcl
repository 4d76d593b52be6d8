# Writes a small PNG of a placed or routed database: PICTURE_DB in, PICTURE_PNG out
read_db $::env(PICTURE_DB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution 0.5 $::env(PICTURE_PNG)
