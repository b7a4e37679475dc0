# Hold repair of the router

# Repair hold to a margin in ps with the kit's hold buffers, padding only the endpoints that miss it
# The router's own option keeps the repair off endpoints that already meet the margin. repair_hold is
# the flow's own, in flow/setup.tcl.
proc repair_hold_missed {margin} {
    repair_hold -hold_margin $margin -hold_missed_only
}
