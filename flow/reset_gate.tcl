# Reset gate rebuild for the stream handshakes

# Synthesis builds image_out_valid as INV(OR4(~rst_n, ...)), and the 4-input OR is the slowest gate
# on the reset's path. The same function is NOR2(~rst_n, OR3(...)), which puts one fast gate between
# the reset and the port buffer and moves the three register inputs, which arrive early, to the OR3.

# Return the one instance that drives a net, or fail
proc net_driver {net what} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        error "reset gate: $what has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# Return the cell type of an instance without its Vt suffix
proc cell_type {inst} {
    return [lindex [split [[$inst getMaster] getName] _] 0]
}

# Tell whether a net carries rst_n through buffers and inverters, and count the inversions
proc reset_inversions {net} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "rst_n"} {
                return $inversions
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1} {
            return -1
        }
        set inst [lindex $drivers 0]
        set type [cell_type $inst]
        if {[string match BUF* $type]} {
        } elseif {[string match INV* $type]} {
            incr inversions
        } else {
            return -1
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return -1
        }
    }
}

# Rebuild the gate of each listed output
set library_suffix _ASAP7_75t_SL
foreach port $reset_gate_outputs {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "reset gate: no port $port"
    }
    set port_buffer [net_driver [$bterm getNet] $port]
    if {![string match BUF* [cell_type $port_buffer]]} {
        error "reset gate: $port is driven by [[$port_buffer getMaster] getName], not a buffer"
    }
    set gate_net [[$port_buffer findITerm A] getNet]
    set inverter [net_driver $gate_net "the input of $port's buffer"]
    if {![string match INV* [cell_type $inverter]]} {
        error "reset gate: $port's buffer is fed by [[$inverter getMaster] getName], not an inverter"
    }
    set or_net [[$inverter findITerm A] getNet]
    set or_gate [net_driver $or_net "the input of $port's inverter"]
    if {[cell_type $or_gate] ne "OR4x1" && [cell_type $or_gate] ne "OR4x2"} {
        error "reset gate: $port's inverter is fed by [[$or_gate getMaster] getName], not a 4-input OR"
    }

    # Find the OR's input that carries the inverted reset
    set reset_net ""
    set other_nets {}
    foreach pin {A B C D} {
        set net [[$or_gate findITerm $pin] getNet]
        if {$reset_net eq "" && [reset_inversions $net] == 1} {
            set reset_net $net
        } else {
            lappend other_nets $net
        }
    }
    if {$reset_net eq ""} {
        error "reset gate: no input of [$or_gate getName] carries the inverted rst_n"
    }

    # Replace the OR4 and the inverter by an OR3 and a NOR2 at their places
    set location [$or_gate getLocation]
    set name [$or_gate getName]
    set or3_net [odb::dbNet_create $block ${name}_early]
    set or3 [odb::dbInst_create $block [[ord::get_db] findMaster OR3x1$library_suffix] ${name}_early_or]
    set nor2 [odb::dbInst_create $block [[ord::get_db] findMaster NOR2x1$library_suffix] ${name}_reset_nor]
    foreach inst [list $or3 $nor2] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    foreach pin {A B C} net $other_nets {
        [$or3 findITerm $pin] connect $net
    }
    [$or3 findITerm Y] connect $or3_net
    [$nor2 findITerm A] connect $reset_net
    [$nor2 findITerm B] connect $or3_net
    odb::dbInst_destroy $or_gate
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $or_net
    [$nor2 findITerm Y] connect $gate_net
    puts "reset gate: $port now NOR2(~rst_n, OR3) in [$nor2 getName] and [$or3 getName]"
}
global_connect
