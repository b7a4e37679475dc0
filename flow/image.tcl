# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Show cells, macros, pins and the chosen routing layers, without the power mesh and fill
set shown [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : "M7"}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$layer ni $shown} {
        lappend options -display_option [list Layers/$layer false]
    }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false}
save_image -resolution 0.1 {*}$options $::env(IMAGE_PNG)

# Save a small copy for the front page
if {[info exists ::env(IMAGE_SMALL)]} {
    save_image -width 600 {*}$options $::env(IMAGE_SMALL)
}
