# Render engine stage checks

# Fail on constraints that leave an endpoint, port or register pin untimed
proc check_constraints {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        error "the constraints leave gaps, see $report:\n[join [lrange [split $text \n] 0 20] \n]"
    }
    puts "constraints: every port, register and endpoint is timed"
}

# Fail on a macro that is unfixed, off the grid, outside the core, turned or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    # Take a 1 nm grid where the technology names none
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$grid <= 0} {
        set grid [expr {[$block getDbUnitsPerMicron] / 1000}]
    }
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name stands [$inst getOrient], not upright"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [expr {[llength $boxes] / 5}] fixed, upright, on the grid, inside the core and apart"
}

# Fail on an unconnected supply pin or a broken supply net
# Before legal placement the cells don't touch the rails, so only the grid itself is checked then.
proc check_supplies {placed} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are unconnected, such as [lrange $faults 0 9]"
    }
    set mode [expr {$placed ? "" : "-floorplanning"}]
    check_power_grid -net VDD {*}$mode
    check_power_grid -net VSS {*}$mode
    puts "supplies: every supply pin is connected and both nets are whole"
}
