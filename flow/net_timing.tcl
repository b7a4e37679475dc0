# Render engine slack through listed nets

# Load the routed block at one corner with its parasitics
source flow/setup.tcl
load_stage final 1
read_spef $::env(FLOW_DIR)/final.spef
read_sdc $::env(SDC)

# Report the worst setup and hold slack of every path through each net, in the constraints' ps
set names {}
set handle [open $::env(NET_LIST)]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2 && [lindex $line 0] eq "rerouted"} {
        lappend names [lindex $line 1]
    }
}
close $handle
set handle [open $::env(NET_OUT) w]
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} { error "net $name is not in the design" }
    # Report a clock net by the latest and earliest clock arrival at its loads
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] && [sta::is_clock [lindex $loads 0]]} {
        set late [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
        set early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
        puts $handle [format "%s %s late %.4f early %.4f" $name [lindex $corners 0] $late $early]
        continue
    }
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -through $net -path_delay $delay]
        if {![llength $paths]} {
            lappend slacks untimed
            continue
        }
        lappend slacks [format %.4f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
    }
    puts $handle "$name [lindex $corners 0] setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
close $handle
puts "timed [llength $names] nets"
