# Render engine rst_n paths on a built layout

source flow/setup.tcl

# Load the layout behind its tree
# The parasitics go in before the constraints, so that the register which the port delays count
# from is chosen on the extracted wires.
set ::clock_tree_built 1
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(RESET_SPEF)
read_sdc $::env(SDC)
design_settings
set_propagated_clock [all_clocks]

set out [open $::env(RESET_OUT) w]
puts $out "# layout $::env(FLOW_DIR), corner $::env(CORNERS), constraints $::env(SDC), parasitics $::env(RESET_SPEF), times in ps"

# Record the reference register and its insertion delay
set words [at_mean_arrival clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
    error "the constraints count clk's port delays from no register: $words"
}
set reference [lindex $words $at+1]
set late [expr {[$reference arrival rise max] * 1e12}]
set early [expr {[$reference arrival rise min] * 1e12}]
puts $out [join [list reference [get_full_name $reference] [format %.1f $late] [format %.1f $early] \
    [format %.1f [mean_clock_arrival clk]]] "\t"]
puts "reference [get_full_name $reference], insertion [format %.1f $late] ps late and [format %.1f $early] ps early"

# Sort an end of rst_n by what it is
proc end_kind {name} {
    if {[string first / $name] < 0} { return "output port" }
    if {[regexp {reset_synchronizer\.[^/]*/(RESETN|SETN)$} $name]} { return "reset synchronizer" }
    if {[regexp {/(RESETN|SETN)$} $name]} { return "register async pin" }
    return "register data pin"
}

# Time every end that rst_n reaches
# The search takes unconstrained paths too, so that an end without a bound shows as untimed
# instead of going missing.
set source [get_ports rst_n]
set ends [get_fanout -from $source -endpoints_only]
if {[llength $ends] == 0} {
    error "rst_n reaches no endpoint"
}
set timed 0
foreach end $ends {
    set name [get_full_name $end]
    set kind [end_kind $name]
    set paths [find_timing_paths -path_delay max -from $source -to $end -unconstrained \
        -group_path_count 1 -endpoint_path_count 1]
    set path [lindex $paths 0]
    if {$path eq "" || [$path is_unconstrained]} {
        puts $out [join [list untimed $kind $name] "\t"]
        puts "untimed: $name"
        continue
    }
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    puts $out [join [list end $kind $name [$path check_role] [format %.1f $launch] \
        [format %.1f [get_property $path required]] [format %.1f [get_property $path slack]]] "\t"]
    incr timed

    # Count the early paths, which the hold exception should leave none of
    set early_paths [find_timing_paths -path_delay min -from $source -to $end -unconstrained \
        -group_path_count 1 -endpoint_path_count 1]
    set early_path [lindex $early_paths 0]
    if {$early_path eq ""} {
        puts $out [join [list hold $name none] "\t"]
    } elseif {[$early_path is_unconstrained]} {
        puts $out [join [list hold $name unconstrained] "\t"]
    } else {
        puts $out [join [list hold $name [format %.1f [get_property $early_path slack]]] "\t"]
    }
}
puts "$timed of [llength $ends] ends of rst_n timed"

# Count the endpoints that the constraint check finds open
# check_setup skips pins that have only recovery and removal checks, so the synchronizers rest on
# the search above.
with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set open {}
foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { lappend open $name }
}
set names [lmap end $ends { get_full_name $end }]
set reached {}
foreach name $open {
    if {$name in $names} { lappend reached $name }
}
puts $out [join [list open [llength $open] [llength $reached] {*}$reached] "\t"]
puts "check_setup: [llength $open] unconstrained endpoints, [llength $reached] of them reached by rst_n"
close $out
puts "wrote $::env(RESET_OUT)"

# Write the full reports of both sides
report_checks -path_delay max -from $source -unconstrained -group_path_count 100 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $::env(RESET_REPORT)
report_checks -path_delay min -from $source -unconstrained -group_path_count 100 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $::env(RESET_REPORT)
puts "wrote $::env(RESET_REPORT)"
