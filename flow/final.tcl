# Render engine final layout

source flow/setup.tcl
source flow/checks.tcl
load_stage hold_slow 1

# Fill the gaps in the rows
# Plain fillers only, because decap cells put M1 beside wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies 1

# Save before extraction, which drops the router's patches
save_stage final
write_verilog $::env(FLOW_DIR)/final.v

# Extract the wires and time both corners
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/final.spef
}
read_sdc $::env(SDC)
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(FLOW_DIR)/final_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_DIR)/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/final_limits.txt
