# Render engine hold buffer report

source flow/setup.tcl
load_stage $::env(HOLD_STAGE) 1
if {[info exists ::env(HOLD_SPEF)]} {
    read_spef $::env(HOLD_SPEF)
    read_sdc $::env(SDC)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Name the class of a hold path by its endpoint and startpoint
proc path_class {end start} {
    if {[regexp {u_macro/(wd_in|addr_in|ce_in|we_in)} $end]} { return "SRAM input" }
    if {[regexp {/SI$} $end]} { return "scan shift" }
    if {[regexp {synchronizer\.stage1} $end]} { return "crossing" }
    if {[regexp {^[^/]+$} $end] || [regexp {^[^/]+$} $start]} { return "port" }
    if {[regexp {u_fft\.u_stage[0-9]\.(entries|head)\[} $end]} { return "delay line" }
    if {[regexp {u_transpose} $end]} { return "transpose" }
    return "other register"
}

# Classify each hold buffer by the worst hold path through it
set buffers 0
set paths [open $::env(HOLD_OUT).paths w]
array set count {}
array set ends {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr buffers
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set class "unused"
    foreach path_end [find_timing_paths -through $output -path_delay min -group_path_count 1] {
        set end [get_full_name [$path_end pin]]
        set start [get_full_name [[[$path_end path] start_path] pin]]
        set class [path_class $end $start]
        set ends($class,$end) 1
        puts $paths "[$inst getName] {$class} $start $end"
    }
    if {![info exists count($class)]} { set count($class) 0 }
    incr count($class)
}

close $paths

# Write the table
set report [open $::env(HOLD_OUT) w]
puts $report [format "%-16s %8s %10s" class buffers endpoints]
foreach class [lsort [array names count]] {
    set endpoints [llength [array names ends "$class,*"]]
    puts $report [format "%-16s %8d %10d" $class $count($class) $endpoints]
}
puts $report [format "%-16s %8d %10d" total $buffers [llength [array names ends]]]
close $report
puts "classified $buffers hold buffers"
report_worst_slack -min
