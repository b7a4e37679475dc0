# Render engine detailed placement

source flow/setup.tcl
source flow/checks.tcl
load_stage global

# Buffer the ports, then repair slew, load and fan-out and legalize
# The scan ports get their buffers when the chains are stitched.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Report placed timing, area and density
estimate_parasitics -placement
report_tns
report_wns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(FLOW_DIR)/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/place_limits.txt

check_supplies 1
save_stage place
write_verilog $::env(FLOW_DIR)/place.v
