# Render engine power over a bench window

source flow/setup.tcl
load_stage final 1

# Read the flow's extraction of the routed wires
read_spef $::env(FLOW_DIR)/final.spef

# Read the toggles of the window from the netlist run
set window_dir $::env(WINDOW_DIR)
source $window_dir/window.tcl
read_saif -scope $window_scope $window_saif
report_activity_annotation > $window_dir/annotation.txt
report_activity_annotation

# Report the power at the typical corner
report_power -digits 4 > $window_dir/power.txt
report_power -digits 4
