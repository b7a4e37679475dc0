# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Show cells, macros, pins and the reserved M7 stripes, without the power mesh
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
