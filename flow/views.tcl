# Render engine hand-off views

source flow/setup.tcl
load_stage final 1
read_spef $::env(FLOW_DIR)/final.spef
set views $::env(VIEW_DIR)

# Write the timing view of one corner
# Each corner takes a session of its own, because with several loaded every view gets the
# slow corner's clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
    write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) -cell_name $::env(MODULE) \
        $views/$::env(TOP)_$::env(VIEW_CORNER).lib
}

# Write the constraints of one mode as the tree sees them
if {[info exists ::env(VIEW_MODE)]} {
    write_sdc $views/$::env(TOP)_$::env(VIEW_MODE).sdc
}

# Write the abstract before its stripes are opened
if {[info exists ::env(VIEW_ABSTRACT)]} {
    write_abstract_lef $::env(VIEW_ABSTRACT)
}
