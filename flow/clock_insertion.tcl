# Render engine clock insertion at the registers

# Load the routed block at one corner with its parasitics
source flow/setup.tcl
set view_corner $::env(CLOCK_CORNER)
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 0
read_sdc $::env(SDC)
design_settings
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/final.spef

# Take the rising-edge flip-flops and SRAM macros of each clock, without clock gates
set handle [open $::env(CLOCK_OUT) w]
foreach clock {clk hclk} {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $early]} { error "no register on $clock" }

    # Write the earliest, mean and latest arrival, the mean taken midway between early and late
    set count [llength $early]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * $count)}]
    set line [format "%s %s %d %.2f %.2f %.2f" $view_corner $clock $count \
        [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
    puts $handle $line
    puts "corner, clock, registers, earliest, mean, latest (ps): $line"
}
close $handle
