# Render engine hand-off netlist

# Read the final DEF as sign-off reads it, with no Liberty
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(FLOW_DIR)/final.def

# Leave out fill, taps and every other cell without a signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
    }
}
puts "leaving out [llength $physical] physical cell types"

# Write the netlist with and without the supply connections
set views $::env(VIEW_DIR)
write_verilog -remove_cells $physical $views/$::env(TOP).v
write_verilog -include_pwr_gnd -remove_cells $physical $views/$::env(TOP).pg.v
