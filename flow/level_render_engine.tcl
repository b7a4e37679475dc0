# Two-lane level settings

# Fix the outline
# The die, core and macro positions are those derived in the Implementation document, at 52%
# starting utilization of the first two-lane synthesis. They stay fixed, so that the processor's
# top level builds against one LEF.
set margin_x 4.32
set margin_y 2.16
set core_width 182.952
set core_height 181.98
set die_width 191.592
set die_height 186.30
set stack_gap 0.96
set macro_height_small 42.0
set macro_height_large 84.0
set centre_y [expr {$core_height / 2}]
set stack_height [expr {2 * $macro_height_small + $macro_height_large + 2 * $stack_gap}]

# Fix the macro positions
# The tile buffers and the mask spectrum stack on the west edge, turned by MY so that their pins
# face east to the logic. Lane 0 takes the north edge and lane 1 the south, each with its kernel
# bank facing its multiplier and its corner turn facing its FFT. The accumulator sits on the east
# edge. Every y lies on the 48 nm grid that aligns the macros' M4 pins with the tracks.
set macro_places {
    {fakeram7_256x32 {u_tile_buffer.*u_ping0} 4.320 136.080 MY}
    {fakeram_256x128 {u_mask_spectrum} 4.320 51.120 MY}
    {fakeram7_256x32 {u_tile_buffer.*u_ping1} 4.320 8.160 MY}
    {fakeram_256x128 {g_lane\W+0\W.*u_kernel_multiplier} 46.576 100.128 R0}
    {fakeram_256x128 {g_lane\W+0\W.*u_corner_turn} 119.010 100.128 R0}
    {fakeram_256x128 {g_lane\W+1\W.*u_kernel_multiplier} 46.576 2.160 R0}
    {fakeram_256x128 {g_lane\W+1\W.*u_corner_turn} 119.010 2.160 R0}
    {fakeram_256x128 {u_detect_accumulate} 170.552 51.120 R0}
}

# Start the reserved M7 stripes at the west edge
set stripe_origin 0.0

# Bound the skew of the clock tree
set clock_max_skew 30

# Clock each SRAM from two buffer levels above its first branch, about 40 ps ahead of its input
# registers
set sram_gate_levels 2

# Add no hold uncertainty in the ECO's hold repair, and repair hold to 5 ps and setup to 20 ps
# At 30 ps the setup repairs upsized 209 flip-flops to SLVT SDFHx4 in the layout of the repaired RTL,
# and sign-off's power was 24.18 mW against the 23.72 mW budget. At 20 ps it fell to 24.08 mW, with
# 49.1 ps of setup at SS against the 40 ps goal.
set hold_extra_uncertainty {}
set hold_margin 5
set setup_margin 20

# Time the reset-to-handshake paths as sign-off does in the setup repairs
set reset_path_margin 0
set reset_gate_outputs {}
