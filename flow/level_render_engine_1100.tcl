# 1.1 GHz grade level settings

# Keep the two-lane block's outline, macro places, stripes and settings
source flow/level_render_engine.tcl

# Take the pins from the released two-lane layout
set pin_file flow/render_engine_1100_pins.tcl
