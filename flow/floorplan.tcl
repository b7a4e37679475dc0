# Render engine floorplan

source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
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
set ping0 [find_macro fakeram7_256x32 {u_tile_buffer.*u_ping0}]
set ping1 [find_macro fakeram7_256x32 {u_tile_buffer.*u_ping1}]
set spectrum [find_macro fakeram_256x128 {u_mask_spectrum}]
set accumulator [find_macro fakeram_256x128 {u_detect_accumulate}]
foreach lane {0 1} {
    set bank($lane) [find_macro fakeram_256x128 "g_lane\\W+$lane\\W.*u_kernel_multiplier"]
    set turn($lane) [find_macro fakeram_256x128 "g_lane\\W+$lane\\W.*u_corner_turn"]
}

# Check that no other macro is left to place
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 8} {
    error "the netlist holds $macro_count macros, and the floorplan places 8"
}

# Sum the cell and macro area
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

# Size the core from the starting utilization
# The west stack of two 256x32 and one 256x128 macros sets the least height, with a margin
# of room above and below it for the tile input logic.
set utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set macro_height_small [expr {[[$ping0 getMaster] getHeight] / double($dbu)}]
set macro_height_large [expr {[[$spectrum getMaster] getHeight] / double($dbu)}]
set macro_width_small [expr {[[$ping0 getMaster] getWidth] / double($dbu)}]
set macro_width_large [expr {[[$spectrum getMaster] getWidth] / double($dbu)}]
# The stacked macros stand apart by a gap, because the lowest pin of a 256x32 lies 48 nm above
# its edge and can't be reached beside the M4 obstruction of an abutting macro.
set stack_gap 0.96
set stack_height [expr {2 * $macro_height_small + $macro_height_large + 2 * $stack_gap}]
set row_height 0.270
set site_width 0.054
set core_height [expr {max($stack_height + 12.0, sqrt($core_area / 1.5))}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, aspect %.3f" \
    $cell_area $macro_area $core_width $core_height $aspect]
if {$aspect > 1.5} {
    error "the core's aspect ratio $aspect is above 1.5"
}

# Make the die and rows
# The side margins give the pins of the west and east edges room beside the macros.
set margin_x 4.32
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
design_settings

# Place a macro with its lower left corner at a core position
# The lower edge goes down onto the 48 nm grid that aligns the macro's M4 pins with the tracks,
# because place_macro would round it to the nearer line and can push a macro out of the core.
proc place_at {inst x y orient} {
    set x [expr {$::margin_x + $x}]
    set y [expr {floor(($::margin_y + $y) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Stack the tile buffers and the mask spectrum on the west edge
# MY turns the pin edge east, towards the logic that writes and reads them.
set centre_y [expr {$core_height / 2}]
place_at $spectrum 0 [expr {$centre_y - $macro_height_large / 2}] MY
place_at $ping0 0 [expr {$centre_y + $macro_height_large / 2 + $stack_gap}] MY
place_at $ping1 0 [expr {$centre_y - $macro_height_large / 2 - $macro_height_small - $stack_gap}] MY

# Share the width between the lanes' kernel multipliers, FFTs and the detect logic
set free_width [expr {$core_width - 4 * $macro_width_large}]
set multiplier_width [expr {0.22 * $free_width}]
set fft_width [expr {0.48 * $free_width}]
set bank_x [expr {$macro_width_large + $multiplier_width}]
set turn_x [expr {$bank_x + $macro_width_large + $fft_width}]

# Place lane 0 in the north half and lane 1 mirrored in the south half
# The kernel banks face west to their multipliers beside the mask spectrum, and the corner
# turns face west to their FFTs.
set north_y [expr {$core_height - $macro_height_large}]
place_at $bank(0) $bank_x $north_y R0
place_at $turn(0) $turn_x $north_y R0
place_at $bank(1) $bank_x 0 R0
place_at $turn(1) $turn_x 0 R0

# Place the accumulator on the east edge, facing the detect logic
place_at $accumulator [expr {$core_width - $macro_width_large}] [expr {$centre_y - $macro_height_large / 2}] R0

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
set control_width 40.0
set control_height 14.04
set control_x0 [expr {$margin_x + ($core_width - $control_width) / 2}]
set control_y0 [expr {$margin_y + $halo}]
set control_region [odb::dbRegion_create $block south_control]
$control_region setRegionType INCLUSIVE
odb::dbBox_create $control_region [expr {round($control_x0 * $dbu)}] [expr {round($control_y0 * $dbu)}] \
    [expr {round(($control_x0 + $control_width) * $dbu)}] [expr {round(($control_y0 + $control_height) * $dbu)}]
set control_group [odb::dbGroup_create $control_region south_control]
set control_count 0
foreach inst [$block getInsts] {
    if {[regexp {^(u_sequencer|u_ahb_registers)\.} [$inst getName]]} {
        $control_group addInst $inst
        incr control_count
    }
}
puts "kept $control_count cells of the sequencer and register interface at the south edge"

# Reserve a third of the M7 tracks for the processor's tile distribution buses
# Each period of 192 tracks keeps its first 64 free of routing, across the whole die.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set reserve_period [expr {192 * $m7_pitch}]
set reserve_width [expr {64 * $m7_pitch}]
set stripe_count 0
for {set x 0.0} {$x + $reserve_width <= $die_width} {set x [expr {$x + $reserve_period}]} {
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

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
