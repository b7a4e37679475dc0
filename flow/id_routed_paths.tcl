# Render engine ID register paths on the routed ECO layout

source flow/setup.tcl
load_stage final 1
read_spef $::env(ID_SPEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set corner $::env(CORNERS)
set delay_type [expr {$corner eq "slow" ? "max" : "min"}]
source $::env(ID_GATES)

set out [open $::env(ID_OUT) w]
puts $out "level [$block getName], corner $corner, $delay_type paths, parasitics [file tail $::env(ID_SPEF)], times in ps"
puts $out [format "%-16s %-5s %-24s %8s %8s  %-24s %s" gate pin spare slack arrival start endpoint]

# Report the worst path through each pin of each gate of the change
foreach gate $id_gates {
    lassign $gate name spare pins
    foreach pin $pins {
        set through [get_pins -quiet "$spare/$pin"]
        if {[llength $through] == 0} {
            error "no pin $spare/$pin in [$block getName]"
        }
        set path_end [lindex [find_timing_paths -path_delay $delay_type -through $through -group_path_count 1] 0]
        if {$path_end eq ""} {
            puts $out [format "%-16s %-5s %-24s %8s" $name $pin $spare none]
            continue
        }
        set start [get_full_name [[lindex [$path_end points] 0] pin]]
        puts $out [format "%-16s %-5s %-24s %8.1f %8.1f  %-24s %s" $name $pin $spare \
            [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] $start \
            [get_full_name [$path_end pin]]]
    }
}
close $out
puts "wrote $::env(ID_OUT)"
