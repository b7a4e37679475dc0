# Render engine clock tree

source flow/setup.tcl
source flow/checks.tcl
load_stage place

# Estimate clock wires on M5, where the trunks will run
set_wire_rc -clock -layer M5

# Build the trees of clk and hclk
# The skew bound keeps the port registers within the spread that the port budgets allow.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port delays count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Repair setup, then hold at the fast corner with a margin for the macros' inputs
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report timing after the tree
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(FLOW_DIR)/cts_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_DIR)/cts_hold.txt

check_supplies 1
save_stage cts
write_verilog $::env(FLOW_DIR)/cts.v
