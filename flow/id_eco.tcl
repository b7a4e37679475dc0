# Render engine ID register ECO

source flow/setup.tcl
source flow/checks.tcl
load_stage final 1
set block [ord::get_db_block]
set id_dir $::env(ID_DIR)
source $::env(ID_PLAN)

# Record every cell's master, place and orientation, fill included
proc cell_table {block} {
    set rows {}
    foreach inst [$block getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $rows]
}
set cells_before [cell_table $block]

# The database gives NULL for an object that it lacks
proc missing {object} {
    return [expr {$object eq "" || $object eq "NULL"}]
}

# Create the new nets
foreach name $id_new_nets {
    if {![missing [$block findNet $name]]} {
        error "net $name is already in the design"
    }
    odb::dbNet_create $block $name
}

# Rewire the pins that the plan names
# The spares are dont_touch, which the database enforces on every connection: lift it for each edit.
global_route -start_incremental
foreach change $id_changes {
    lassign $change cell_name pin net_name
    set inst [$block findInst $cell_name]
    if {[missing $inst]} {
        error "the plan names cell $cell_name, which the design lacks"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {[missing $iterm] || [missing $net]} {
        error "the plan connects $cell_name/$pin to $net_name, and the design lacks one of them"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![missing [$iterm getNet]]} {
        odb::dbITerm_disconnect $iterm
    }
    odb::dbITerm_connect $iterm $net
    $inst setDoNotTouch $kept
}
puts "rewired [llength $id_changes] pins on [llength $id_changed_nets] nets"

# Take the wires off every changed net, so that each is routed whole
set destroyed 0
foreach name $id_changed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {![missing $wire]} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "took the wires off $destroyed nets"

# Route the changed nets
# Timing-driven routing may cure an antenna with a repeater, which a metal-only change can't add.
global_route -end_incremental
detailed_route -no_timing -output_drc $id_dir/route_drc.rpt -verbose 1
check_antennas -report_file $id_dir/antennas.txt

# Stop if any cell was added, removed, moved, resized or turned
set cells_after [cell_table $block]
if {$cells_after ne $cells_before} {
    set changed 0
    foreach before $cells_before after $cells_after {
        if {$before ne $after} {
            puts "changed cell: $before -> $after"
            if {[incr changed] >= 20} break
        }
    }
    error "the ECO changed cells, and a metal-only change may change none"
}
puts "all [llength $cells_after] cells kept their master, place and orientation"
check_placement -verbose

# Save the hand-off database before extraction, which drops the router's patches
write_db $id_dir/final.odb
write_def $id_dir/final.def
write_verilog $id_dir/final.v

# Extract the wires and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $id_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $id_dir/final.spef
}
read_sdc $::env(SDC)
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $id_dir/final_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $id_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $id_dir/final_limits.txt
