# Render engine global placement

source flow/setup.tcl
source flow/checks.tcl
load_stage scan

# Check the floorplan and constraints before spending time on placement
check_macros
check_constraints $::env(FLOW_DIR)/global_constraints.txt

# Place with timing weights
global_placement -timing_driven -density 0.60 -random_seed 1

# Report placed timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(FLOW_DIR)/global_timing.txt

check_supplies 0
save_stage global
write_verilog $::env(FLOW_DIR)/global.v
