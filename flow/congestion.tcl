# Routing congestion picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Route globally with the layers of the flow
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

# Draw the usage of each routing cell over the cells, and write it as a table
# The heat map fills only once a picture has started the drawing, so the picture is saved twice.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Heat Maps/Routing Congestion} true} -display_option {{Instances/Physical/Fill cell} false}
save_image -resolution 0.1 {*}$options $::env(IMAGE_PNG)
gui::dump_heatmap Routing $::env(IMAGE_CSV)
save_image -resolution 0.1 {*}$options $::env(IMAGE_PNG)

# Save a small copy for the documents
if {[info exists ::env(IMAGE_SMALL)]} {
    save_image -width 600 {*}$options $::env(IMAGE_SMALL)
}
