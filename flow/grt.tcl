# Render engine global routing

source flow/setup.tcl
source flow/checks.tcl
source tools/hold_repair.tcl
load_stage stitch 1

# Route on M2 to M7 around the reserved M7 stripes
global_route -congestion_report_file $::env(FLOW_DIR)/grt_congestion.rpt -verbose

# Report timing on the first global routes
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Repair limits, setup and hold on global-route wires at both corners
# A small hold margin covers the changes of detailed routing, and the ECO stage pads the rest. Setup
# is repaired to the level's margin (30 ps at two lanes), because the clock skew between gated
# branches moves the worst endpoints by up to 20 ps from one layout to the next.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Bound the level's reset-to-handshake paths more tightly for the repair alone
source flow/level_$::env(TOP).tcl
if {$reset_path_margin > 0} {
    set_max_delay [expr {1000 - $reset_path_margin}] -ignore_clock_latency -from [get_ports rst_n]
}
repair_timing -setup -setup_margin $setup_margin
repair_hold_missed 3
if {$reset_path_margin > 0} {
    read_sdc $::env(SDC)
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/grt_congestion.rpt

# Report the repaired global routes
estimate_parasitics -global_routing
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(FLOW_DIR)/grt_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_DIR)/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/grt_limits.txt
check_antennas -report_file $::env(FLOW_DIR)/grt_antennas.txt

check_supplies 1
save_stage grt
write_guides $::env(FLOW_DIR)/grt.guide
