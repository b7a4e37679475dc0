# Render engine power over a bench window

source flow/setup.tcl

# Read the flow's extraction of the routed wires, or estimate the wires of an earlier stage
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "final"}]
load_stage $stage 1
if {$stage eq "final"} {
    read_spef $::env(FLOW_DIR)/final.spef
} else {
    estimate_parasitics -placement
}

# Read the toggles of the window from the netlist run
set window_dir $::env(WINDOW_DIR)
source $window_dir/window.tcl
read_saif -scope $window_scope $window_saif
report_activity_annotation > $window_dir/annotation.txt
report_activity_annotation

# Report the power at the typical corner
report_power -digits 4 > $window_dir/power.txt
report_power -digits 4
