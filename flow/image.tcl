# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Draw cells, macros, pins and the grid above M6, with the reserved M7 stripes
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
save_image -resolution 0.1 $::env(IMAGE_PNG)
