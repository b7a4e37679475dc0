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

# Find the spare modules by the names of their cells
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set spare_boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_(?:g\d+_\d+|d\d+))_} [$inst getName] -> module]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $spare_boxes $module]} {
        lassign [dict get $spare_boxes $module] x0 y0 x1 y1
        set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set spare_boxes $module $corners
}
puts "[dict size $spare_boxes] spare modules"

# Mark each spare module with a square at its centre, the size given in pixels
proc mark_spares {size} {
    gui::clear_labels
    dict for {module corners} $::spare_boxes {
        lassign $corners x0 y0 x1 y1
        set centre [list [expr {($x0 + $x1) / 2.0 / $::microns}] [expr {($y0 + $y1) / 2.0 / $::microns}]]
        add_label -position $centre -anchor center -color white -size $size -name $module "\u25a1"
    }
}

# Save the picture, and a small copy for the front page
# Labels are drawn by the GUI only, so the pictures are saved from a hidden one.
gui::show {
    mark_spares 40
    save_image -resolution 0.1 {*}$options $::env(IMAGE_PNG)
    if {[info exists ::env(IMAGE_SMALL)]} {
        mark_spares 14
        save_image -width 600 {*}$options $::env(IMAGE_SMALL)
    }
} false
