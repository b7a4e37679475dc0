# Render engine floorplan

source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(MODULE)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}
# Read the level's settings
source flow/level_$::env(TOP).tcl

# Find every macro of the level by master and instance name
set macros {}
foreach place $macro_places {
    lassign $place master pattern x y orient
    lappend macros [list [find_macro $master $pattern] $x $y $orient]
}

# Check that the macros have the sizes that the outline was derived for
foreach {master width height} {fakeram7_256x32 8.36 42.0 fakeram_256x128 16.72 84.0} {
    set lib_master [[ord::get_db] findMaster $master]
    if {[$lib_master getWidth] != round($width * $dbu) || [$lib_master getHeight] != round($height * $dbu)} {
        error "$master is not $width x $height um, which the fixed outline assumes"
    }
}

# Check that no other macro is left to place
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [llength $macros]} {
    error "the netlist holds $macro_count macros, and the floorplan places [llength $macros]"
}

# Stop if the netlist no longer fits the outline
# Above 55% at the start, the clock tree, repairs and port buffers, about 7 points in the runs so
# far, would take the routed block past the 61% that routed clean. A level may set its own ceiling.
if {![info exists max_utilization]} {
    set max_utilization 0.55
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
    error [format "the netlist takes %.1f%% of the fixed core, above the %.0f%% that fits the outline" \
        [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# Make the die and rows
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
design_settings

# Place the macros at the level's positions, lower left corners in die coordinates
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
foreach macro $macros {
    place_at {*}$macro
}

# Keep a strip along each pin edge free of logic, as room for the hold buffers on the macro inputs
# The blockage is soft, so that legalization and repair may still put buffers there.
set halo 1.08
set pin_room 4.32
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set room [list $x1 $y0 [expr {min($x1 + $pin_room, $die_width)}] $y1]
    } else {
        set room [list [expr {max($x0 - $pin_room, 0)}] $y0 $x0 $y1]
    }
    create_blockage -region $room -soft
}

# Keep the sequencer and the register interface at the centre of the south edge, by the AHB-Lite pins
# A level with a metal revision wrapper keeps its tie cells there too, beside the ID read that they
# feed, so that a revision step is a short route.
# A level whose middle channel is off the core's centre sets the region's centre and size.
if {![info exists control_width]} {
    set control_width 40.0
    set control_height 14.04
}
if {[info exists control_centre_x]} {
    set control_x0 [expr {$control_centre_x - $control_width / 2}]
} else {
    set control_x0 [expr {$margin_x + ($core_width - $control_width) / 2}]
}
set control_y0 [expr {$margin_y + $halo}]
set control_region [odb::dbRegion_create $block south_control]
$control_region setRegionType INCLUSIVE
odb::dbBox_create $control_region [expr {round($control_x0 * $dbu)}] [expr {round($control_y0 * $dbu)}] \
    [expr {round(($control_x0 + $control_width) * $dbu)}] [expr {round(($control_y0 + $control_height) * $dbu)}]
set control_group [odb::dbGroup_create $control_region south_control]
set control_count 0
foreach inst [$block getInsts] {
    if {[regexp {^(u_render_engine\.)?(u_sequencer\.|u_ahb_registers\.|u_metal_revision/)} [$inst getName]]} {
        $control_group addInst $inst
        incr control_count
    }
}
puts "kept $control_count cells of the sequencer, register interface and revision ties at the south edge"

# Reserve a third of the M7 tracks for the processor's tile distribution buses
# Each period of 192 tracks keeps its first 64 free of routing, across the whole die, from the
# level's origin.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set reserve_period [expr {192 * $m7_pitch}]
set reserve_width [expr {64 * $m7_pitch}]
set stripe_count 0
for {set x $stripe_origin} {$x + $reserve_width <= $die_width} {set x [expr {$x + $reserve_period}]} {
    odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
        [expr {round(($x + $reserve_width) * $dbu)}] [expr {round($die_height * $dbu)}]
    incr stripe_count
}
puts "reserved $stripe_count M7 stripes of [format %.3f $reserve_width] um every [format %.3f $reserve_period] um"

# Spread a list of ports along an edge, in the order given
proc place_ports {ports edge from to} {
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Expand a bus into its bits, most significant first
proc bits {name width} {
    set names {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Place the tile input on the west edge beside the tile buffers
set stack_bottom [expr {$margin_y + $centre_y - $stack_height / 2}]
set stack_top [expr {$stack_bottom + $stack_height}]
place_ports [concat tile_in_valid tile_in_ready [bits tile_in_data 64]] west $stack_bottom $stack_top

# Place the image output on the east edge beside the accumulator
set accumulator_bottom [expr {$margin_y + $centre_y - $macro_height_large / 2}]
place_ports [concat image_out_valid image_out_ready [bits image_out_data 64]] east \
    $accumulator_bottom [expr {$accumulator_bottom + $macro_height_large}]

# Place the AHB-Lite port, clocks, resets and scan on the south edge around its centre
set centre_x [expr {$die_width / 2}]
set ahb_ports [concat ahb_sel ahb_write ahb_ready ahb_readyout ahb_resp [bits ahb_trans 2] [bits ahb_size 3] \
    [bits ahb_addr 16] [bits ahb_wdata 32] [bits ahb_rdata 32]]
place_ports $ahb_ports south [expr {$centre_x - 24}] [expr {$centre_x + 24}]
place_ports {hclk hresetn clk rst_n} south [expr {$centre_x - 26}] [expr {$centre_x - 24}]
place_ports [concat scan_en [bits scan_in 8]] south [expr {$centre_x - 36}] [expr {$centre_x - 26}]
place_ports [concat test_mode [bits scan_out 8]] south [expr {$centre_x + 24}] [expr {$centre_x + 34}]

# Move every pin to its place in a released layout, for a level that keeps that boundary
if {[info exists pin_file]} {
    source $pin_file
    puts "pins placed as in $pin_file"
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
