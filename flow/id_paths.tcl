# Render engine bus paths into the read data and response

source flow/setup.tcl
load_stage final 1
read_spef $::env(ID_SPEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set corner $::env(CORNERS)
set delay_type [expr {$corner eq "slow" ? "max" : "min"}]

# Registers that the ID read loads
# The derivative's register interface lies one level down, under u_render_engine.
set registers [dict create \
    "read data" [get_pins -quiet {*u_ahb_registers.ahb_rdata*/D}] \
    "response" [get_pins -quiet {*u_ahb_registers.ahb_resp*/D *u_ahb_registers.ahb_readyout*/D}] \
    "phase" [get_pins -quiet {*u_ahb_registers.phase*/D}]]
dict for {group pins} $registers {
    if {[llength $pins] == 0} {
        error "no register of group $group in [$block getName]"
    }
}

# Start at the address, and at the fabric reset, which the ID read's data term also takes
set starts [dict create ahb_addr [get_ports {ahb_addr[*]}] hresetn [get_ports hresetn]]

# Routed length of a net
proc wire_um {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0.0
    }
    return [expr {[[$net getWire] getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set out [open $::env(ID_OUT) w]
puts $out "level [$block getName], corner $corner, $delay_type paths, parasitics [file tail $::env(ID_SPEF)], times in ps"
puts $out [format "%-9s %-10s %8s %8s %8s %8s %8s %5s %8s  %s" start end slack arrival required clock buffered \
    cells wire_um endpoint]

# Report the worst path of each start and end group
dict for {start ports} $starts {
    dict for {group pins} $registers {
        set ends [find_timing_paths -path_delay $delay_type -from $ports -to $pins -group_path_count 1]
        if {[llength $ends] == 0} {
            puts $out [format "%-9s %-10s %8s" $start [string map {" " _} $group] "none"]
            continue
        }
        set path_end [lindex $ends 0]
        set points [$path_end points]

        # Count the cells and the routed wire between the port and the register
        set cells 0
        set wire [wire_um [get_full_name [get_nets -of_objects [[lindex $points 0] pin]]]]
        set buffered ""
        foreach point $points {
            set pin [$point pin]
            if {[get_property $pin direction] ne "output"} continue
            incr cells
            if {$buffered eq ""} {
                set buffered [expr {[$point arrival] * 1e12}]
            }
            set wire [expr {$wire + [wire_um [get_full_name [get_nets -of_objects $pin]]]}]
        }

        puts $out [format "%-9s %-10s %8.1f %8.1f %8.1f %8.1f %8.1f %5d %8.1f  %s" $start [string map {" " _} $group] \
            [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] \
            [expr {[$path_end data_required_time] * 1e12}] [expr {[$path_end target_clk_delay] * 1e12}] \
            $buffered $cells $wire [get_full_name [$path_end pin]]]
        puts "$start to $group: slack [format %.1f [expr {[$path_end slack] * 1e12}]] ps over $cells cells"
    }
}

# Report the paths through each tap net that a new gate drives in place of its old driver
# The tap's own arrival is its earliest at FF and its latest at SS, so that the delay from the tap
# to the register bounds what follows a new gate there.
set taps [expr {[info exists ::env(ID_THROUGH)] ? $::env(ID_THROUGH) : ""}]
if {[llength $taps]} {
    puts $out ""
    puts $out [format "%-9s %-10s %8s %8s %8s %5s  %s" through end slack arrival tap cells endpoint]
}
foreach tap $taps {
    set net [get_nets -quiet $tap]
    if {[llength $net] == 0} {
        error "no net $tap in [$block getName]"
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set rise [$driver arrival rise $delay_type]
    set fall [$driver arrival fall $delay_type]
    set tap_arrival [expr {$delay_type eq "max" ? max($rise, $fall) : min($rise, $fall)}]
    dict for {group pins} $registers {
        set path_end [lindex [find_timing_paths -path_delay $delay_type -through $net -to $pins -group_path_count 1] 0]
        if {$path_end eq ""} {
            puts $out [format "%-9s %-10s %8s" $tap [string map {" " _} $group] "none"]
            continue
        }
        set cells 0
        set counting 0
        foreach point [$path_end points] {
            if {[get_full_name [$point pin]] eq [get_full_name $driver]} {
                set counting 1
            } elseif {$counting && [get_property [$point pin] direction] eq "output"} {
                incr cells
            }
        }
        puts $out [format "%-9s %-10s %8.1f %8.1f %8.1f %5d  %s" $tap [string map {" " _} $group] \
            [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] [expr {$tap_arrival * 1e12}] \
            $cells [get_full_name [$path_end pin]]]
        puts "through $tap to $group: slack [format %.1f [expr {[$path_end slack] * 1e12}]] ps"
    }
}
close $out
puts "wrote $::env(ID_OUT)"
