# Render engine detailed routing

source flow/setup.tcl
source flow/checks.tcl
load_stage grt 1

# Route in detail from the global routes
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1

# Check the wiring and antennas
check_antennas -report_file $::env(FLOW_DIR)/route_antennas.txt
check_supplies 1

# Save before extraction, which drops the router's patches
save_stage route

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/route.spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/route.spef
}
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(FLOW_DIR)/route_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_DIR)/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/route_limits.txt
