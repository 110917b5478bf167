read_db $::env(LAYOUT_DB)

# placed cells and macros, no routing layers above M1
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
save_image -width 1200 $::env(LAYOUT_IMAGE)
