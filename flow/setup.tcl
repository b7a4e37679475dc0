# Render engine layout setup

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Read the corners of the stage, with the RVT buffer that drives the ports in the constraints
# The macros have a typical view only, which serves both corners.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
define_corners {*}$corners
foreach corner $corners {
    set prefix [string toupper $corner]
    foreach lib [concat $::env(${prefix}_LIBS) $::env(${prefix}_DRIVER_LIB) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

# Bar the cells that synthesis barred, and the fill and tap cells
# The SLVT clock gates are barred too. The tree builder sized half of the gates up to them, and each
# draws twice the power of its LVT twin on every edge it passes.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG*_ASAP7_75t_SL}

# Set wire values and routing layers once a design is loaded
proc design_settings {} {
    source $::env(PLATFORM_DIR)/setRC.tcl

    # Give M8 and M9 resistance, which the kit leaves at zero
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Route signals on M2 to M7 and clocks on M4 to M7
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Load a saved stage
# Behind the clock tree the port delays must count from its mean arrival, which the constraints
# take only once clock_tree_built is set.
proc load_stage {name {tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_db $::env(FLOW_DIR)/$name.odb
    read_sdc $::env(SDC)
    design_settings
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Save a stage as a database and a DEF
proc save_stage {name} {
    write_db $::env(FLOW_DIR)/$name.odb
    write_def $::env(FLOW_DIR)/$name.def
}

# Repair hold with the kit's hold buffers
# HB1xp67 to HB4xp67 delay a path by about 15 to 40 ps at FF in one cell, where a small buffer gives
# about 15, so an end takes one cell instead of up to three. The other repairs may not use them.
proc repair_hold {args} {
    set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L}]
    unset_dont_use $hold_cells
    repair_timing -hold {*}$args
    set_dont_use $hold_cells
}
