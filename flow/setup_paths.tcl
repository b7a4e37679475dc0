# Render engine worst setup endpoints
#
# Lists the PATHS_COUNT worst setup endpoints of clk with the clock's arrival at the launching and
# capturing registers, the data delay, the clock gates on both clock paths and what lies on the data
# path. Run with the slow corner alone (CORNERS=slow) and sign-off's parasitics of that corner in
# PATHS_SPEF. Writes PATHS_OUT.

source flow/setup.tcl
load_stage $::env(PATHS_STAGE) 1
read_spef $::env(PATHS_SPEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]

proc instance_of {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Cells on a path, from its start to its end, without repeats
proc path_cells {path} {
    set cells {}
    foreach pin [lreverse [$path pins]] {
        set name [instance_of $pin]
        if {$name eq "" || [lindex $cells end] eq $name} continue
        lappend cells $name
    }
    return $cells
}

proc master_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return "port" }
    return [[$inst getMaster] getName]
}

# Clock gates on a clock path
proc gates_on {path} {
    set gates {}
    foreach name [path_cells $path] {
        if {[string match ICG* [master_of $name]]} {
            regsub {\.u_cell$} $name {} name
            lappend gates $name
        }
    }
    return [expr {[llength $gates] ? [join $gates ", "] : "none"}]
}

# Scope of a cell, with bit indices and the register suffix dropped
proc scope_of {name} {
    regsub {\$.*$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    if {![regexp {\.} $name]} { return "top" }
    return [string range $name 0 [expr {[string last . $name] - 1}]]
}

set ends [find_timing_paths -path_delay max -group_path_count [expr {$count * 10}] -endpoint_path_count 1 \
    -sort_by_slack]
set out [open $::env(PATHS_OUT) w]
puts $out "corner $::env(CORNERS), parasitics [file tail $::env(PATHS_SPEF)], stage $::env(PATHS_STAGE)"
puts $out "times in ps; launch and capture are the clock's late and early arrival at the registers' clock pins,
    data runs from the launching clock pin to the data pin"
set listed 0
foreach pe $ends {
    if {$listed >= $count} break
    if {![$pe is_check] || [get_name [$pe target_clk]] ne "clk"} continue
    set path [$pe path]
    set start_path [$path start_path]
    set launch [expr {[[get_pins [instance_of [$start_path pin]]/CLK] arrival rise max] * 1e12}]
    set capture [expr {[$pe target_clk_delay] * 1e12}]
    set data [expr {[$pe data_arrival_time] * 1e12 - $launch}]
    set slack [expr {[$pe slack] * 1e12}]
    set cells [path_cells $path]
    set buffers 0
    set scopes {}
    foreach name [lrange $cells 1 end-1] {
        set master [master_of $name]
        if {[regexp {^(BUF|HB)} $master]} { incr buffers }
        set scope [scope_of $name]
        if {[lsearch -exact $scopes $scope] < 0} { lappend scopes $scope }
    }
    incr listed
    puts $out ""
    puts $out [format "%2d  slack %6.1f  launch %6.1f  capture %6.1f  skew %+6.1f  data %6.1f" $listed $slack \
        $launch $capture [expr {$capture - $launch}] $data]
    puts $out "    from [get_full_name [$start_path pin]]"
    puts $out "    to   [get_full_name [$pe pin]]"
    puts $out "    launch gates: [gates_on $start_path]"
    puts $out "    capture gates: [gates_on [$pe target_clk_path]]"
    puts $out "    [expr {[llength $cells] - 2}] cells between the registers, $buffers of them buffers, in: [join $scopes {, }]"
}
close $out
puts "wrote $::env(PATHS_OUT)"
