# Render engine clock tree

source flow/setup.tcl
source flow/checks.tcl
source tools/hold_repair.tcl
load_stage place

# Estimate clock wires on M5, where the trunks will run
set_wire_rc -clock -layer M5

# Build the trees of clk and hclk
# The level's skew bound keeps the port registers within the spread that the port budgets allow.
# The leaves are BUFx8, which draws a fifth of BUFx12f's power at the same load: left to choose,
# the builder drove half of the ungated leaves with BUFx12f, which cost 0.8 mW.
# A level may narrow the buffers that the builder chooses from, and the root buffer of every tree,
# the gated ones included.
source flow/level_$::env(TOP).tcl
if {![info exists clock_buffers]} {
    set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}
if {![info exists clock_root_buffer]} {
    set clock_root_buffer BUFx12f_ASAP7_75t_L
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_buffer BUFx8_ASAP7_75t_L
set_propagated_clock [all_clocks]

# Clock each SRAM ahead of its input registers
# A macro input holds for 50 ps after the clock, while the wrapper's registers launch on a leaf of
# the same tree, so a balanced macro clock left every input pin about 25 ps short of hold. The
# wrapper's clock gate is moved up the tree by the level's count of buffer levels, about 40 ps
# earlier, which meets that hold with wire alone. The write paths into the macro are short, and its
# read path gains the time.
set block [ord::get_db_block]
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
}

# Return the clock net up the tree of a gate where the clock comes lead ps earlier at FF
# A tree of another shape gives another lead for the same count of levels.
proc climb_clock {gate lead_ps} {
    if {![info exists ::parasitics_estimated]} {
        estimate_parasitics -placement
        set ::parasitics_estimated 1
    }
    set net [[$gate findITerm CLK] getNet]
    set start [[get_pins "[$gate getName]/CLK"] arrival rise min]
    set lead 0.0
    set level 0
    while {$lead < $lead_ps * 1e-12} {
        set buffer [clock_driver $net]
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] || $level >= 6} {
            error "[$gate getName] is never $lead_ps ps earlier up its clock path"
        }
        set net [clock_input $buffer]
        set lead [expr {$start - [[get_pins "[$buffer getName]/A"] arrival rise min]}]
        incr level
    }
    puts "clock gate [$gate getName] moved $level levels up, [format %.1f [expr {$lead * 1e12}]] ps earlier"
    return $net
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [clock_driver [[$inst findITerm clk] getNet]]
    while {$gate ne "NULL" && [string match BUF* [[$gate getMaster] getName]]} {
        set gate [clock_driver [clock_input $gate]]
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "the clock of [$inst getName] does not come from a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    if {[info exists sram_gate_lead]} {
        set net [climb_clock $gate $sram_gate_lead]
    } else {
        for {set level 0} {$level < $sram_gate_levels} {incr level} {
            set buffer [clock_driver $net]
            if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
                error "[$gate getName] has no clock buffer $level levels above it"
            }
            set net [clock_input $buffer]
        }
    }
    $gate_clock disconnect
    $gate_clock connect $net
    puts "clock gate [$gate getName] moved to [$net getName]"
}

# Clock the level's early gates ahead of the tree by their leads
if {[info exists early_gates]} {
    foreach {name lead_ps} $early_gates {
        set gate [$block findInst $name]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "$name is not a clock gate"
        }
        set net [climb_clock $gate $lead_ps]
        set gate_clock [$gate findITerm CLK]
        $gate_clock disconnect
        $gate_clock connect $net
        puts "clock gate $name moved to [$net getName]"
    }
}

# Read the constraints again, so that the port delays count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Repair setup, then the hold misses at the fast corner
# Padding is left to the routed stages, where the wires are known.
estimate_parasitics -placement
repair_timing -setup
repair_hold_missed 0
detailed_placement
check_placement -verbose

# Report timing after the tree
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(FLOW_DIR)/cts_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_DIR)/cts_hold.txt

check_supplies 1
save_stage cts
write_verilog $::env(FLOW_DIR)/cts.v
