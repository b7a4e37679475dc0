# ID register close-up

package require json

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(CLOSEUP_DEF)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Read the plan
set handle [open $::env(CLOSEUP_PLAN)]
set plan [json::json2dict [read $handle]]
close $handle
set new_nets [dict get $plan new_nets]
set rewired_nets {}
foreach name [dict get $plan changed_nets] {
    if {$name ni $new_nets} {
        lappend rewired_nets $name
    }
}
set gates [dict get $plan gates]
puts "[llength $gates] spare gates, [llength $rewired_nets] rewired nets, [llength $new_nets] new nets"

# Check that every net of the plan is in the layout
foreach name [concat $rewired_nets $new_nets] {
    if {[$block findNet $name] eq "NULL"} {
        error "the plan names net $name, which the layout lacks"
    }
}

# Bound every used spare and every rewired pin, and the used spares of each module
set pins {}
foreach change [dict get $plan changes] {
    lappend pins [list [dict get $change cell] [dict get $change pin]]
}
foreach gate $gates {
    lappend pins [list [dict get $gate spare] {}]
}
set x0 [set y0 inf]
set x1 [set y1 -inf]
set modules {}
foreach pin $pins {
    lassign $pin cell_name pin_name
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
        error "the plan names cell $cell_name, which the layout lacks"
    }
    if {$pin_name eq ""} {
        set box [$inst getBBox]
    } else {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "the plan names pin $cell_name/$pin_name, which the layout lacks"
        }
        set box [$iterm getBBox]
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {$pin_name eq "" && [regexp {^(spare_(?:g\d+_\d+|d\d+))_} $cell_name -> module]} {
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
        if {[dict exists $modules $module]} {
            lassign [dict get $modules $module] mx0 my0 mx1 my1 count
            set bounds [list [expr {min($mx0, [$box xMin])}] [expr {min($my0, [$box yMin])}] \
                [expr {max($mx1, [$box xMax])}] [expr {max($my1, [$box yMax])}] [incr count]]
        }
        dict set modules $module $bounds
    }
}

# Leave room round the pins, and reach past the south edge for the key
# The register interface stands at the south edge, and the strip below the die is empty.
set margin [expr {3.0 * $microns}]
set die [$block getDieArea]
set area [list [expr {($x0 - $margin) / $microns}] [expr {min($y0 - $margin, [$die yMin] - 1.5 * $margin) / $microns}] \
    [expr {($x1 + $margin) / $microns}] [expr {($y1 + $margin) / $microns}]]
puts "close-up of [format {(%.2f %.2f) to (%.2f %.2f)} {*}$area] um"
set width 1200
set pixel_size [expr {([lindex $area 2] - [lindex $area 0]) / $width}]

# Hide the power layers and nets, the fill and the cell names
set options {}
foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false}

# Draw the signal layers in greys, so that the highlight colours stand out
# Highlight groups 1, 2 and 3 are yellow, cyan and magenta.
gui::show {
    set grey 56
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
        gui::set_display_controls Layers/$layer color [format "#%02x%02x%02x" $grey $grey $grey]
        incr grey 4
    }

    # Hide the reserved M7 stripes
    gui::set_display_controls Blockages/* visible false

    # Highlight the new and rewired nets, and mark the used spares
    foreach name $new_nets {
        gui::highlight_net $name 1
    }
    foreach name $rewired_nets {
        gui::highlight_net $name 2
    }
    foreach gate $gates {
        set spare [dict get $gate spare]
        gui::highlight_inst $spare 3
        set box [[$block findInst $spare] getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
        add_label -position $centre -color magenta -size 24 "\u25a1"
    }

    # Name each used module above its spares, or below them where another module is in the way
    # A label's extent is estimated at 11 pixels a character and 18 pixels high, which fits size 14.
    dict for {module bounds} $modules {
        lassign [lmap value $bounds {expr {$value / double($microns)}}] mx0 my0 mx1 my1
        set text "$module: [lindex $bounds 4] used"
        set text_width [expr {[string length $text] * 11 * $pixel_size}]
        set text_height [expr {18 * $pixel_size}]
        set gap [expr {16 * $pixel_size}]
        set mx0 [expr {min($mx0, [lindex $area 2] - $text_width - $gap)}]
        set position [list $mx0 [expr {$my1 + $gap}]]
        set anchor "bottom left"
        dict for {other other_bounds} $modules {
            lassign [lmap value $other_bounds {expr {$value / double($microns)}}] ox0 oy0 ox1 oy1
            if {$other ne $module && $ox0 - $gap < $mx0 + $text_width && $ox1 + $gap > $mx0
                    && $oy0 - $gap < $my1 + $gap + $text_height && $oy1 + $gap > $my1} {
                set position [list $mx0 [expr {$my0 - $gap}]]
                set anchor "top left"
            }
        }
        add_label -position $position -anchor $anchor -color white -size 14 $text
    }

    # Write the key below the die
    set left [expr {[lindex $area 0] + 20 * $pixel_size}]
    set middle [expr {([lindex $area 1] + [$die yMin] / double($microns)) / 2}]
    foreach {colour text} {yellow "new nets" cyan "rewired nets" magenta "\u25a1 used spare cells"} {
        add_label -position [list $left $middle] -anchor "left center" -color $colour -size 16 $text
        set left [expr {$left + 300 * $pixel_size}]
    }

    save_image -area $area -width $width {*}$options $::env(CLOSEUP_PNG)
} false
puts "wrote $::env(CLOSEUP_PNG)"
