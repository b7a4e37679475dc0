# Render engine scan chain stitching

source flow/setup.tcl
load_stage cts 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Group the scan flops of each clock by the leaf net of the tree that clocks them
# Neighbours in a chain then share a leaf, so a shift sees almost no skew and needs few hold buffers.
set column [expr {10 * $dbu}]
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set port [clock_port $clock_pin]
    if {$port ni {clk hclk}} {
        error "[$inst getName] is clocked from '$port', not clk or hclk"
    }
    set leaf [[$clock_pin getNet] getName]
    lassign [$inst getLocation] x y
    lappend members($port,$leaf) [list $x $y $inst]
}

# Order the leaves in a snake of 10 um columns by their centres, west to east, and each leaf's
# flops in the same snake
foreach key [array names members] {
    set port [lindex [split $key ,] 0]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members($key) {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members($key)]
    set bin [expr {int($sum_x / $count) / $column}]
    set along [expr {$bin % 2 ? -$sum_y / $count : $sum_y / $count}]
    lappend leaves($port) [list $bin $along $key]
}
foreach port {clk hclk} {
    set order 0
    foreach entry [lsort -real -index 1 [lsort -integer -index 0 $leaves($port)]] {
        set sorted {}
        foreach member $members([lindex $entry 2]) {
            lassign $member x y inst
            set bin [expr {$x / $column}]
            lappend sorted [list $bin [expr {$bin % 2 ? -$y : $y}] $inst]
        }
        foreach member [lsort -integer -index 0 [lsort -integer -index 1 $sorted]] {
            lappend flops($port) [list $order 0 [[lindex $member 2] getName] [lindex $member 2]]
            incr order
        }
    }
    puts "[llength $leaves($port)] leaves of $port hold [llength $flops($port)] scan flops"
}

# Split clk into chains 0 to 6 and hclk into chain 7
# A chain never ends on the first stage of a synchronizer, whose output would then leave the
# block unsynchronized in shift mode.
proc split_chains {entries count} {
    set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
    set size [expr {int(ceil([llength $entries] / double($count)))}]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set chain [lmap entry [lrange $entries [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {lindex $entry 3}]
        while {[llength $chain] > 1 && [regexp {synchronizer\.stage1} [[lindex $chain end] getName]]} {
            set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
        }
        lappend chains $chain
    }
    return $chains
}

set chains [concat [split_chains $flops(clk) 7] [split_chains $flops(hclk) 1]]

# Remove a net that drives nothing, with the ties and buffers that drove only it
# Synthesis ties the scan outputs low through buffers, and a net left behind under a port's name
# would read as a second driver of that port.
proc remove_dead_drivers {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} continue
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} continue
        foreach inst $drivers {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
                error "[$inst getName] drives only the dead net [$net getName]"
            }
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL"} {
                    $iterm disconnect
                    lappend nets $input
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# Put a buffer between a scan port and the chain, beside the port
# The port keeps a net of its own name, because a net named after a port that it does not
# reach reads as a second driver of that port in a netlist written from the DEF.
proc buffer_port {bterm name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set chain_net [odb::dbNet_create $block "${name}_out"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $chain_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $chain_net
    } else {
        $bterm disconnect
        set port_net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}] [$core yMin]
    $buffer setPlacementStatus PLACED
}

# Join each chain from its scan input to its scan output
# SDFH cells have only QN, so every stage inverts what it shifts.
set enable_net [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set report [open $::env(FLOW_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # Free the scan output from its tie
    set tie_net [$output getNet]
    $output disconnect
    if {$tie_net ne "NULL"} {
        remove_dead_drivers $tie_net
    }

    # Gate the scan output with scan_en
    # Most chains end on a datapath register without a reset, whose output would otherwise
    # leave the block unknown after a functional reset.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    set gated_net [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
    $output connect $gated_net
    buffer_port $input scan_in_buffer_$index
    buffer_port $output scan_out_buffer_$index
    set clock [expr {$index < 7 ? "clk" : "hclk"}]
    puts $report "chain $index clock $clock length [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain {
        puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    puts "chain $index on $clock: [llength $chain] flops"
    incr index
}
close $report

# Legalize the port buffers
global_connect
detailed_placement
check_placement -verbose

save_stage stitch
