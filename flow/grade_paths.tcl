# Render engine: every clk endpoint below a setup slack bound, for the speed grade's path table
#
# Times a routed layout at the slow corner with the constraints in SDC and the parasitics in
# PATHS_SPEF (sign-off's extraction of that layout), and writes one line per endpoint whose worst
# path on clk has less than PATHS_BOUND ps of slack: slack, clock arrivals, the pessimism that the common clock path gives back, data delay, logic depth,
# buffers, LVT cells, start and end pins and the scopes that the path passes. PATHS_FULL gets the full reports
# of the PATHS_FULL_COUNT worst paths. Run with CORNERS=slow. Writes PATHS_OUT.

source flow/setup.tcl
load_stage $::env(PATHS_STAGE) 1
read_spef $::env(PATHS_SPEF)
# Slack bounds are in the constraints' unit, ps
set bound $::env(PATHS_BOUND)
set full_count [expr {[info exists ::env(PATHS_FULL_COUNT)] ? $::env(PATHS_FULL_COUNT) : 20}]

proc instance_of {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    if {$cut < 0} { return "" }
    return [string range $name 0 [expr {$cut - 1}]]
}

proc master_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return "port" }
    return [[$inst getMaster] getName]
}

# Scope of a cell, with bit indices and the register suffix dropped
proc scope_of {name} {
    regsub {\$.*$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    if {![regexp {\.} $name]} { return "top" }
    return [string range $name 0 [expr {[string last . $name] - 1}]]
}

# The clock's arrival at a path's launching clock pin, or 0 at a port
proc launch_of {start_pin} {
    set inst [instance_of $start_pin]
    if {$inst eq ""} { return 0.0 }
    set clock_pins [get_pins -quiet $inst/CLK]
    if {[llength $clock_pins] == 0} { set clock_pins [get_pins -quiet $inst/clk] }
    if {[llength $clock_pins] == 0} { return 0.0 }
    return [expr {[[lindex $clock_pins 0] arrival rise max] * 1e12}]
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
    -slack_max $bound]
set out [open $::env(PATHS_OUT) w]
puts $out "# corner $::env(CORNERS), parasitics [file tail $::env(PATHS_SPEF)], stage $::env(PATHS_STAGE),\
    constraints [file tail [file dirname $::env(SDC)]]/[file tail $::env(SDC)], endpoints under $::env(PATHS_BOUND) ps"
puts $out "# slack launch capture crpr data depth buffers lvt start end start_master end_master scopes (ps; tab-separated)"
set listed 0
foreach pe $ends {
    if {![$pe is_check] && ![$pe is_output_delay] && ![$pe is_path_delay]} continue
    set target [$pe target_clk]
    if {$target eq "NULL" || [get_name $target] ne "clk"} continue
    set path [$pe path]
    set start_pin [[$path start_path] pin]
    set launch [launch_of $start_pin]
    set capture [expr {[$pe is_check] ? [$pe target_clk_delay] * 1e12 : 0.0}]
    set crpr [expr {[$pe is_check] ? [$pe check_crpr] * 1e12 : 0.0}]
    set data [expr {[$pe data_arrival_time] * 1e12 - $launch}]
    # Cells from the launching register or port on, without the clock tree before it
    set start_inst [instance_of $start_pin]
    set cells {}
    set started [expr {$start_inst eq ""}]
    foreach pin [lreverse [$path pins]] {
        set name [instance_of $pin]
        if {!$started && $name eq $start_inst} { set started 1 }
        if {!$started || $name eq "" || [lindex $cells end] eq $name} continue
        lappend cells $name
    }
    set end_inst [instance_of [$pe pin]]
    set inner $cells
    if {$start_inst ne "" && [lindex $inner 0] eq $start_inst} { set inner [lrange $inner 1 end] }
    if {$end_inst ne "" && [lindex $inner end] eq $end_inst} { set inner [lrange $inner 0 end-1] }
    set buffers 0
    set lvt 0
    set scopes {}
    foreach name $cells {
        set master [master_of $name]
        set on_path [expr {[lsearch -exact $inner $name] >= 0}]
        if {$on_path && [regexp {^(BUF|HB)} $master]} { incr buffers }
        if {$on_path && [string match *_ASAP7_75t_L $master]} { incr lvt }
        set scope [scope_of $name]
        if {[lsearch -exact $scopes $scope] < 0} { lappend scopes $scope }
    }
    puts $out [join [list [format %.1f [expr {[$pe slack] * 1e12}]] [format %.1f $launch] [format %.1f $capture] [format %.1f $crpr] \
        [format %.1f $data] [llength $inner] $buffers $lvt [get_full_name $start_pin] [get_full_name [$pe pin]] \
        [expr {$start_inst eq "" ? "port" : [master_of $start_inst]}] \
        [expr {$end_inst eq "" ? "port" : [master_of $end_inst]}] [join $scopes " "]] "\t"]
    incr listed
}
close $out
puts "wrote $listed endpoints to $::env(PATHS_OUT)"

if {[info exists ::env(PATHS_FULL)]} {
    report_checks -path_delay max -path_group clk -group_path_count $full_count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(PATHS_FULL)
    puts "wrote $::env(PATHS_FULL)"
}
