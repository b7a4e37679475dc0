# Render engine spare cell ECO

source flow/setup.tcl
source flow/checks.tcl
load_stage final 1
set block [ord::get_db_block]
set spare_dir $::env(SPARE_DIR)
source $::env(SPARE_PLAN)
if {[$block getDbUnitsPerMicron] != $spare_units} {
    error "the plan is in $spare_units units a micron and the database in [$block getDbUnitsPerMicron]"
}

# Index the filler by row
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}

# Take out the filler under each spare cell
set removed {}
foreach cell $spare_cells {
    lassign $cell name master_name x y orient module
    set right [expr {$x + [[[ord::get_db] findMaster $master_name] getWidth]}]
    set kept {}
    foreach filler [dict get $fillers $y] {
        lassign $filler left end inst
        if {$left < $right && $end > $x} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
}
set handle [open $spare_dir/removed_filler.txt w]
puts $handle [join $removed \n]
close $handle
puts "removed [llength $removed] filler cells"

# Place the spare cells, fixed where the plan puts them
# The database's FIRM status is FIXED in DEF.
set spares {}
foreach cell $spare_cells {
    lassign $cell name master_name x y orient module
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spares $inst
}
puts "placed [llength $spares] spare cells in [llength $spare_modules] modules"

# Tie every input to the module's own tie cells and leave the outputs open
set tie_nets {}
foreach module $spare_modules {
    set module_name [lindex $module 0]
    foreach {kind pin} {low L high H} {
        set net [odb::dbNet_create $block ${module_name}_$kind]
        set tie [$block findInst ${module_name}_tie[expr {$kind eq "low" ? "lo" : "hi"}]]
        odb::dbITerm_connect [$tie findITerm $pin] $net
        dict set tie_nets ${module_name}_$kind $net
    }
}
foreach tie $spare_ties {
    lassign $tie name pin net_name
    odb::dbITerm_connect [[$block findInst $name] findITerm $pin] [dict get $tie_nets $net_name]
}
global_connect
set_dont_touch [get_cells spare_*]

# Route the tie nets
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $spare_dir/route_drc.rpt -verbose 1
check_antennas -report_file $spare_dir/antennas.txt

# Fill the gaps again
filler_placement -prefix SPARE_FILL_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies 1

# Save the hand-off database before extraction, which drops the router's patches
write_db $spare_dir/final.odb
write_def $spare_dir/final.def
write_verilog $spare_dir/final.v

# Extract the wires and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spare_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $spare_dir/final.spef
}
read_sdc $::env(SDC)
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $spare_dir/final_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $spare_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $spare_dir/final_limits.txt
