# Render engine scan chain stitching

source flow/setup.tcl
load_stage global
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

# Sort the scan flops of each clock into a snake of 10 um columns, west to east
set column [expr {10 * $dbu}]
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk hclk}} {
        error "[$inst getName] is clocked from '$port', not clk or hclk"
    }
    lassign [$inst getLocation] x y
    set bin [expr {$x / $column}]
    set along [expr {$bin % 2 ? -$y : $y}]
    lappend flops($port) [list $bin $along [$inst getName] $inst]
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

# Join each chain from its scan input to its scan output
# SDFH cells have only QN, so every stage inverts what it shifts.
set report [open $::env(FLOW_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $input connect $net
    }
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # Move the scan output from its tie cell to the chain's last flop
    set tie_net [$output getNet]
    $output disconnect
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    $output connect $net
    set clock [expr {$index < 7 ? "clk" : "hclk"}]
    puts $report "chain $index clock $clock length [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain {
        puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    puts "chain $index on $clock: [llength $chain] flops"
    incr index
}
close $report

save_stage stitch
