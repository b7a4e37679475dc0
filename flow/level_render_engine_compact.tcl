# Compact two-lane level settings

# Keep the two-lane block's macro heights, stack and tree settings
source flow/level_render_engine.tcl

# Keep the setup repair margin of the layouts that were judged with it
set setup_margin 30

# Narrow the outline at the engine row's height
# The die holds 13 whole reserved M7 stripes (12.288 um period) and is 2,958 sites wide. The margins
# are the two-lane block's.
set core_width 151.092
set die_width 159.732

# Start at up to 64%
# The compact core starts at 63% with the two-lane netlist. The tree, repairs and port buffers add
# about 7 points, which stays under the 72% placed ceiling of the floorplan check.
set max_utilization 0.64

# Narrow the channels between the macro columns
# The channels are 16.0 um west, 41.0 um in the middle and 27.2 um east, and each y is the two-lane
# block's. The west channel is filled by the buses of the macro pin faces on both its sides, so it
# keeps more width than its cells need: at 14.0 um its global route overflowed 30% more.
set macro_places {
    {fakeram7_256x32 {u_tile_buffer.*u_ping0} 4.320 136.080 MY}
    {fakeram_256x128 {u_mask_spectrum} 4.320 51.120 MY}
    {fakeram7_256x32 {u_tile_buffer.*u_ping1} 4.320 8.160 MY}
    {fakeram_256x128 {g_lane\W+0\W.*u_kernel_multiplier} 37.040 100.128 R0}
    {fakeram_256x128 {g_lane\W+0\W.*u_corner_turn} 94.760 100.128 R0}
    {fakeram_256x128 {g_lane\W+1\W.*u_kernel_multiplier} 37.040 2.160 R0}
    {fakeram_256x128 {g_lane\W+1\W.*u_corner_turn} 94.760 2.160 R0}
    {fakeram_256x128 {u_detect_accumulate} 138.692 51.120 R0}
}

# Keep the sequencer and register interface in the middle channel, south of lane 1's macros
# The channel is 41.0 um wide, of which the corner turn's pin strip takes 4.3 um.
set control_centre_x 72.0
set control_width 34.0
set control_height 16.20

# Take the west and east pins from the two-lane layout at their y, and centre the south group on
# the middle channel
set pin_file flow/render_engine_compact_pins.tcl

# Build the clock tree from BUFx4f and BUFx8 alone
# The first compact tree held the 30 ps bound but drew 0.6 mW more than the two-lane tree on the
# same measure, in BUFx12f cells, each at 2.4 times a BUFx8's power. With the bound at 20 ps the
# builder used 304 of them and sign-off counted 24.89 mW against the 23.72 mW budget.
set clock_max_skew 30
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Clock each SRAM 40 ps ahead of its input registers at FF, however many levels that takes
# In the tree of BUFx8 alone, two levels left the corner turns' and kernel banks' input registers
# short of hold, which cost 92 and 23 hold cells.
set sram_gate_lead 40

# Clock the tile input's beat registers ahead of the tree, as in the speed grade
# Their hold against the port's zero minimum delay cost 49 hold cells in the same tree.
set early_gates {u_render_engine.u_tile_buffer.u_beat_gate.u_cell 12}
