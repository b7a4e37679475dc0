# 1.1 GHz grade level settings

# Keep the two-lane block's outline, macro places, stripes and settings
source flow/level_render_engine.tcl

# Keep the setup repair margin of the layouts that were judged with it
set setup_margin 30

# Take the pins from the released two-lane layout
set pin_file flow/render_engine_1100_pins.tcl

# Bound the skew of the clock tree more tightly
# At 0.909 ns the worst multiplier and accumulator paths of the released tree lost 16 to 33 ps to
# skew, and in the grade's first layout the mask spectrum's write registers clocked 11 ps after the
# words they take, which cost 114 hold buffers.
set clock_max_skew 15

# Clock each SRAM 40 ps ahead of its input registers at FF, however many buffer levels that takes
# Two levels gave 10 to 28 ps in the grade's first tree, against 32 to 45 ps in the two-lane block's.
set sram_gate_lead 40

# Clock the tile input's beat registers ahead of the tree
# They clocked 10 ps after the register that the port delays count from, and the early and late
# derates add 25 ps more at the input's hold check, so each data bit took two hold cells.
set early_gates {u_tile_buffer.u_beat_gate.u_cell 12}
