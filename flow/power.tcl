# Render engine power grid

source flow/setup.tcl
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the M7 stripes that the floorplan reserved
set m7 [[ord::get_db_tech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
set reserved [lsort -integer -index 0 $reserved]
if {[llength $reserved] < 2} {
    error "found [llength $reserved] reserved M7 stripes"
}
set stripe_period [expr {([lindex $reserved 1 0] - [lindex $reserved 0 0]) / double($dbu)}]
set stripe_end [expr {[lindex $reserved 0 1] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Grid of the standard cells
# Rails on M1 and M2 along the rows, M5 and M6 straps as the kit's grid, M7 straps only in the
# free part of each reserved period, and a mesh of M8 and M9 whose M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Put each VDD and VSS pair of M7 straps into the middle of a free gap
set m7_width 0.544
set m7_spacing 2.0
set gap_middle [expr {$stripe_end + ($stripe_period - ($stripe_end - [lindex $reserved 0 0] / double($dbu))) / 2}]
set m7_offset [expr {fmod($gap_middle - $m7_spacing / 2 - $m7_width - $core_x + 10 * $stripe_period, $stripe_period)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $stripe_period -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Join the layers
# The cut pitches keep the V6 and V8 arrays to the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Grid over the macros
# Their supply pins are M4 bars across the whole macro, which M5 straps pick up.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo {1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check both nets before any cell is placed
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage power
