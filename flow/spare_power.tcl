# Render engine spare cell power

# Load the hand-off layout at one corner with its parasitics
source flow/setup.tcl
load_stage final 1
read_spef $::env(FLOW_DIR)/final.spef
set corner $::env(SPARE_CORNER)
set out $::env(SPARE_POWER_OUT)

# Count the spare cells, their modules and their area by master
set spares [get_cells -quiet spare_*]
if {![llength $spares]} {
    error "the layout in $::env(FLOW_DIR) has no spare cells"
}
set modules {}
set masters {}
set leakage_of {}
foreach cell $spares {
    set name [get_name $cell]
    if {![regexp {^(spare_(?:g\d+_\d+|d\d+))_} $name -> module]} {
        error "spare cell $name belongs to no module"
    }
    dict incr modules $module
    set master [get_property $cell ref_name]
    dict incr masters $master
    dict set master_of $name $master
    dict set area_of $master [get_property [get_lib_cells -of_objects $cell] area]
    dict set leakage_of $master 0.0
}
puts "[llength $spares] spare cells in [dict size $modules] modules at $corner"

# Read the power of each spare cell
set report $out.cells
report_power -instances $spares -digits 6 > $report
set number {([-+0-9.eE]+)}
set totals {internal 0.0 switching 0.0 leakage 0.0}
set read 0
set handle [open $report]
foreach line [split [read $handle] \n] {
    if {[regexp "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+(spare_\\S+)\\s*$" $line \
            -> internal switching leakage total name]} {
        foreach kind {internal switching leakage} {
            dict set totals $kind [expr {[dict get $totals $kind] + [set $kind]}]
        }
        set master [dict get $master_of $name]
        dict set leakage_of $master [expr {[dict get $leakage_of $master] + $leakage}]
        incr read
    }
}
close $handle
if {$read != [llength $spares]} {
    error "read the power of $read of [llength $spares] spare cells from $report"
}

# Read the block's leakage in the same session
set block_report $out.block
report_power -digits 6 > $block_report
set block_leakage ""
set handle [open $block_report]
foreach line [split [read $handle] \n] {
    regexp "^Total\\s+$number\\s+$number\\s+$number\\s+$number" $line -> - - block_leakage -
}
close $handle
if {$block_leakage eq ""} {
    error "no total in $block_report"
}

# Write the figures, power in uW and area in um2
set area 0.0
dict for {master count} $masters {
    set area [expr {$area + $count * [dict get $area_of $master]}]
}
set handle [open $out w]
puts $handle "spare cells of $::env(TOP) at $corner, from $::env(FLOW_DIR)/final.odb"
puts $handle [format "cells %d in %d modules, area %.1f um2" [llength $spares] [dict size $modules] $area]
puts $handle [format "internal %.4f uW, switching %.4f uW, leakage %.4f uW" \
    [expr {[dict get $totals internal] * 1e6}] [expr {[dict get $totals switching] * 1e6}] \
    [expr {[dict get $totals leakage] * 1e6}]]
puts $handle [format "block leakage %.2f uW, spares %.2f%% of it" [expr {$block_leakage * 1e6}] \
    [expr {100.0 * [dict get $totals leakage] / $block_leakage}]]
puts $handle "master count area_um2 leakage_uW"
foreach master [lsort [dict keys $masters]] {
    set count [dict get $masters $master]
    puts $handle [format "%s %d %.3f %.4f" $master $count [expr {$count * [dict get $area_of $master]}] \
        [expr {[dict get $leakage_of $master] * 1e6}]]
}
close $handle
puts "wrote $out"
