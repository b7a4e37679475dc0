# Render engine timing ECO

source flow/setup.tcl
source flow/checks.tcl
source tools/hold_repair.tcl
set stage $::env(ECO_STAGE)
load_stage $::env(ECO_FROM) 1
set block [ord::get_db_block]

# Time the routed block on its own extraction at both corners
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLOW_DIR)/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::env(FLOW_DIR)/$name.spef
    }

    # Read the constraints again, so that the port delays count from the register nearest the mean
    # arrival on these wires, as sign-off picks it, not on the wires of the last estimate
    read_sdc $::env(SDC)
}
read_extraction ${stage}_before
report_tns
report_wns
report_worst_slack -min

# Note where every cell stands, to find what the repair touched
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair setup and hold to the level's margins (30 ps and 5 ps at two lanes)
# The margin is for the processor's flat timing, which read hold a few ps worse than the block
# alone. Ends that meet it are left as they are. The last hold passes run one corner a session,
# because the port delays count from a register that the constraints pick for the corners loaded,
# and with both corners that register's arrival is not either corner's mean.
source flow/level_$::env(TOP).tcl
global_route -start_incremental
if {"setup" in $::env(ECO_REPAIR)} {
    if {[llength $reset_gate_outputs]} {
        source flow/reset_gate.tcl
    }

    # Bound the level's reset-to-handshake paths more tightly for the repair alone
    if {$reset_path_margin > 0} {
        set_max_delay [expr {1000 - $reset_path_margin}] -ignore_clock_latency -from [get_ports rst_n]
    }
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    if {$reset_path_margin > 0} {
        read_sdc $::env(SDC)
    }
}
if {"hold" in $::env(ECO_REPAIR)} {
    # Open the tile inputs' hold window 5 ps early for the repair alone
    # The flow's extraction loads a tile input's net about 10% more than sign-off's, which read one
    # input 5 ps closer to its window than the flow did (+3.4 ps against +8.5 ps at FF).
    set_input_delay {*}$::core_clock -min -5 $::tile_inputs

    # Add the level's hold uncertainty on registers whose paths sign-off reads worse
    foreach {pins extra} $hold_extra_uncertainty {
        set_clock_uncertainty -hold [expr {8 + $extra}] [get_pins -hierarchical $pins]
    }
    repair_hold_missed $hold_margin
    read_sdc $::env(SDC)
}

# Legalize only new and resized cells
# The other cells are locked for the call, so that their wires stay where they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "the repair touched [dict size $touched] nets"
global_route -end_incremental

# Route the touched nets again
detailed_route -output_drc $::env(FLOW_DIR)/${stage}_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_DIR)/${stage}_antennas.txt
check_supplies 1
save_stage $stage

# Report timing after the ECO
read_extraction $stage
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(FLOW_DIR)/${stage}_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_DIR)/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/${stage}_limits.txt
