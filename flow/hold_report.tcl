# Render engine hold buffer report

source flow/setup.tcl
load_stage $::env(HOLD_STAGE) 1
if {[info exists ::env(HOLD_SPEF)]} {
    read_spef $::env(HOLD_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Name the class of an endpoint pin
proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "SRAM input"
    }
    if {$pin eq "SI"} {
        return "scan shift"
    }
    if {[regexp {synchronizer\.stage1} $name]} {
        return "crossing"
    }
    if {[regexp {\.line\[} $name]} {
        return "delay line"
    }
    return "register"
}

# Follow a net through hold buffers to the pins and ports it ends on
proc hold_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[hold_sinks [$out getNet]]
                }
            }
        } else {
            lappend sinks [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [list port $bterm]
    }
    return $sinks
}

# Find the head of each hold chain: a hold buffer driven by anything else
set heads 0
set buffer_count 0
array set class_buffers {}
array set class_endpoints {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr buffer_count
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    set driver_is_hold 0
    set from_port 0
    if {$input_net ne "NULL"} {
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
                set driver_is_hold 1
            }
        }
        if {[llength [$input_net getBTerms]] > 0} { set from_port 1 }
    }
    if {$driver_is_hold} continue
    incr heads

    # Count the chain's buffers and classify its endpoints
    set output_net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
    }
    set sinks [hold_sinks $output_net]
    set classes {}
    foreach sink $sinks {
        lassign $sink kind object
        if {$kind eq "port"} {
            set class "output port"
        } elseif {$from_port} {
            set class "input port"
        } else {
            set class [endpoint_class $object]
        }
        lappend classes $class
        if {![info exists class_endpoints($class)]} { set class_endpoints($class) 0 }
        incr class_endpoints($class)
    }
    set class [lindex [lsort -unique $classes] 0]
    if {[llength [lsort -unique $classes]] > 1} { set class "mixed" }
    if {$class eq ""} { set class "no endpoint" }
    set ::chain_class($inst) $class

    # Name the chain's driver and endpoints for the detail list
    set driver "port"
    if {!$from_port && $input_net ne "NULL"} {
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
    }
    set names {}
    foreach sink $sinks {
        lassign $sink kind object
        if {$kind eq "port"} {
            lappend names [$object getName]
        } else {
            lappend names "[[$object getInst] getName]/[[$object getMTerm] getName]"
        }
    }
    set ::chain_detail($inst) [list $driver $names]
}

# Count buffers by the class of the chain they belong to
proc chain_length {inst} {
    set count 1
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
                incr count [chain_length [$iterm getInst]]
            }
        }
    }
    return $count
}
foreach inst [array names ::chain_class] {
    set class $::chain_class($inst)
    if {![info exists class_buffers($class)]} { set class_buffers($class) 0 }
    incr class_buffers($class) [chain_length $inst]
}

# Report by class, and the worst hold slack at the fast corner
set report [open $::env(HOLD_OUT) w]
puts $report [format "%-14s %8s %10s" class buffers endpoints]
foreach class [lsort [array names class_buffers]] {
    set endpoints [expr {[info exists class_endpoints($class)] ? $class_endpoints($class) : 0}]
    puts $report [format "%-14s %8d %10d" $class $class_buffers($class) $endpoints]
}
puts $report [format "%-14s %8d %10d" total $buffer_count $heads]
close $report

# List every chain with its length, driver and endpoints
set detail [open $::env(HOLD_OUT).chains w]
foreach inst [lsort [array names ::chain_class]] {
    lassign $::chain_detail($inst) driver names
    puts $detail [list [$inst getName] $::chain_class($inst) [chain_length $inst] $driver $names]
}
close $detail
report_worst_slack -min
puts "hold buffers $buffer_count in $heads chains"
