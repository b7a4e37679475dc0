# Render engine clock gate report
#
# For every clock gate whose name matches GATE_PATTERN, report where it stands, the clock cells from
# the root to it, the insertion delay at its clock pin and at its registers, and for the worst hold
# path into each of its registers the launch clock's early arrival at the source. Run with one
# corner loaded (CORNERS=fast or slow) and that corner's parasitics in GATE_SPEF, as sign-off times
# one corner a session. Without GATE_SPEF the wires are estimated from the placement, as the clock
# tree stage estimates them. Writes GATE_OUT.

source flow/setup.tcl
load_stage $::env(GATE_STAGE) 1
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
    read_spef $::env(GATE_SPEF)
    set wires [file tail $::env(GATE_SPEF)]
} else {
    # Before routing, estimate the wires as the clock tree stage does
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "placement estimate"
}
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pattern [expr {[info exists ::env(GATE_PATTERN)] ? $::env(GATE_PATTERN) : "*u_write_gate.u_cell"}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# Clock cells from the root to an instance's clock input, with each cell's position
proc clock_chain {inst pin_name} {
    set chain {}
    set net [[$inst findITerm $pin_name] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set location [$cell getLocation]
        lappend chain [list [$cell getName] [[$cell getMaster] getName] $location]
        set input "NULL"
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                set input [$iterm getNet]
                break
            }
        }
        set net $input
    }
    return $chain
}

# Registers behind a gate, through the clock buffers of its branch
proc gated_registers {net levels_var wire_var} {
    upvar $levels_var levels
    upvar $wire_var wire
    set registers {}
    set frontier [list $net]
    set levels 0
    set wire 0
    while {[llength $frontier] > 0} {
        set next {}
        foreach n $frontier {
            if {[$n getWire] ne "NULL"} {
                set wire [expr {$wire + [[$n getWire] getLength]}]
            }
            foreach iterm [$n getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend registers $inst
                }
            }
        }
        if {[llength $next] > 0} { incr levels }
        set frontier $next
    }
    return $registers
}

set out [open $::env(GATE_OUT) w]
puts $out "corner $::env(CORNERS), parasitics $wires, stage $::env(GATE_STAGE)"
foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set name [$inst getName]
    set loc [$inst getLocation]
    puts $out ""
    puts $out "gate $name ([[$inst getMaster] getName]) at [format {%.2f %.2f} [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]] um"

    # Path from the root
    set chain [clock_chain $inst CLK]
    puts $out "  clock cells above it: [llength $chain]"
    foreach link $chain {
        lassign $link cell master location
        puts $out [format "    %-40s %-22s %8.2f %8.2f" $cell $master \
            [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    }

    # Insertion delay at the gate's clock pin, from its enable check
    set enable_paths [find_timing_paths -to [get_pins $name/ENA] -path_delay max -group_path_count 1]
    if {[llength $enable_paths] > 0} {
        puts $out [format "  clock arrival at the gate: %.1f ps" [expr {[[lindex $enable_paths 0] target_clk_delay] * 1e12}]]
    } else {
        puts $out "  clock arrival at the gate: no timed enable path"
    }

    # Registers behind the gate, and the hold paths into them
    set registers [gated_registers [[$inst findITerm GCLK] getNet] levels wire]
    puts $out [format "  buffer levels below it: %d, routed clock wire below it: %.1f um, registers and macros behind it: %d" \
        $levels [expr {$wire / double($dbu)}] [llength $registers]]
    set capture {}
    set launch {}
    set slacks {}
    set sources {}
    foreach reg $registers {
        set d [$reg findITerm D]
        if {$d eq "NULL"} continue
        set paths [find_timing_paths -to [get_pins [$reg getName]/D] -path_delay min -group_path_count 1]
        if {[llength $paths] == 0} continue
        set pe [lindex $paths 0]
        set start [get_full_name [[[$pe path] start_path] pin]]
        set start_clock [get_pins -quiet [string range $start 0 [expr {[string last / $start] - 1}]]/CLK]
        if {[llength $start_clock] == 0} continue
        lappend capture [expr {[$pe target_clk_delay] * 1e12}]
        lappend launch [expr {[$start_clock arrival rise min] * 1e12}]
        lappend slacks [expr {[$pe slack] * 1e12}]
        regsub {(\[[0-9]+\])?(\$[^/]*)?/[^/]*$} $start {} start
        dict incr sources $start
    }
    if {[llength $capture] == 0} {
        puts $out "  no timed hold path into its registers"
        continue
    }
    set capture [lsort -real $capture]
    set launch [lsort -real $launch]
    set slacks [lsort -real $slacks]
    puts $out [format "  capture clock at its registers: %.1f to %.1f ps" [lindex $capture 0] [lindex $capture end]]
    puts $out [format "  launch clock at their sources:  %.1f to %.1f ps" [lindex $launch 0] [lindex $launch end]]
    puts $out [format "  worst hold slack into them:     %.1f ps" [lindex $slacks 0]]
    puts $out "  sources of their worst hold paths:"
    foreach {start count} $sources {
        puts $out "    $count  $start"
    }
}
close $out
puts "wrote $::env(GATE_OUT)"
