# Render engine synthesis that follows an earlier build

# Read the job from the environment
set out_dir $::env(SYNTH_DIR)
set top $::env(MODULE)
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the slow corner, LVT and SLVT mixed, then the macros
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_liberty $::env(SLOW_DRIVER_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Bar cells the layout can't use
# RVT is read only for the port driver of the constraints. DFFHQx4 and DFFLQx4 have no scan twin,
# scan flops and clock gates come only from the scan swap and the RTL, and the fractional sizes
# crowd pin access.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register by its RTL name and polarity for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with the top's parameters of the level
set parameters {}
foreach parameter $::env(TOP_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$rtl_files
link_design
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build the netlist as the earlier build that wrote SYNTH_LIKE built its operators, where they are the
# same, so that a small change of the RTL leaves the rest of the netlist provable against that build.
# Without SYNTH_LIKE the build is the released one, and only its choices are written.
set like [expr {[info exists ::env(SYNTH_LIKE)] ? [list -like $::env(SYNTH_LIKE)] : {}}]
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages {*}$like
report_choices > $out_dir/choices.txt
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_netlist $out_dir/synth.v
