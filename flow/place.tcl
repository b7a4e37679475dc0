# Render engine detailed placement

source flow/setup.tcl
source flow/checks.tcl
load_stage global

# Buffer the ports, then repair slew, load and fan-out and legalize
# The scan ports get their buffers when the chains are stitched. The functional constraints hold
# scan_en and test_mode constant, so their case analysis is lifted for the repair, which would
# otherwise leave the nets to the clock gates' test enables unbuffered.
buffer_ports
estimate_parasitics -placement

# Keep the metal revision ties
# The repair merges tie cells whose loads a neighbouring tie can serve. That would put the four
# revision bits on one tie net, and a metal step of one bit would set all four.
set revision_ties [get_cells -quiet {u_metal_revision/* u_render_engine.u_metal_revision/*}]
if {[llength $revision_ties] > 0} {
    set_dont_touch $revision_ties
}

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
