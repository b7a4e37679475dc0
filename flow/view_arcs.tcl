# Render engine boundary arcs

# Measure one corner, on the routed layout with its parasitics or on a Liberty view
set view_corner $::env(ARC_CORNER)
set source $::env(ARC_SOURCE)
set top $::env(MODULE)
if {$source eq "layout"} {
    source flow/setup.tcl
    read_db $::env(FLOW_DIR)/final.odb
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(ARC_LEF)
    read_liberty $::env(ARC_LIBERTY)

    # Wrap one instance of the view in a top with the same ports
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { error "$::env(ARC_LEF) has no macro $top" }
    set widths {}
    set directions {}
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set name [$pin getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        dict set directions $name [string tolower [$pin getIoType]]
        set known [expr {[dict exists $widths $name] ? [dict get $widths $name] : -1}]
        dict set widths $name [expr {max($known, $bit)}]
    }
    set wrapper $::env(ARC_OUT).wrapper.v
    set handle [open $wrapper w]
    puts $handle "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name high} $widths {
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $handle "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
    puts $handle "  $top u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${top}_wrapper
}

# Count port delays from the clock ports, as the Liberty arcs do
# The view's instance keeps the constraints' cell derate, because its clock-to-output arcs are at
# nominal delay. Its clock is propagated, because with an ideal clock the timer takes the view's
# insertion off at its clock pin.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$source eq "layout"} {
    design_settings
    read_spef $::env(FLOW_DIR)/final.spef
}

# Leave the uncertainty to the processor's constraints
set_clock_uncertainty 0 [all_clocks]

# Find the worst path of a port group with an end of the given kind and clock
proc worst_path {ports side clock kind} {
    set direction [expr {[string match *out* $kind] ? "-to" : "-from"}]
    foreach path [find_timing_paths $direction [get_ports $ports] -path_delay $side \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_name [$path endpoint_clock]] ne $clock} continue
        if {$kind eq "output" && [$path is_output_delay]} { return $path }
        if {$kind eq "input" && [$path is_check]} { return $path }
    }
    error "no $side path of $ports on $clock"
}

# Write each arc in ps: clock to output, or setup and hold at the port
set ps 1e12
set handle [open $::env(ARC_OUT) w]
foreach {ports clock kind} {
    image_out_data[*] clk output
    tile_in_data[*] clk input
    ahb_rdata[*] hclk output
    ahb_addr[*] hclk input
} {
    set group [string range $ports 0 end-3]
    foreach side {max min} {
        set path [worst_path $ports $side $clock $kind]
        set arrival [$path data_arrival_time]
        if {$kind eq "output"} {
            set arc [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
            set value [expr {$arrival * $ps}]
            set pin [get_full_name [$path endpoint]]
        } else {
            set port [lindex [$path points] 0]
            set pin [get_full_name [$port pin]]
            set at_port [expr {[$path data_required_time] - ($arrival - [$port arrival])}]
            set edge [$path target_clk_time]
            set arc [expr {$side eq "max" ? "setup" : "hold"}]
            set value [expr {($side eq "max" ? $edge - $at_port : $at_port - $edge) * $ps}]
        }
        puts $handle [format "%s %s %s %s %.2f %s" $view_corner $group $clock $arc $value $pin]
        puts [format "%s %-16s %-20s %8.2f ps  %s" $view_corner $group $arc $value $pin]
    }
}
close $handle
