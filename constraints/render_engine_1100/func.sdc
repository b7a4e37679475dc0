# Render engine 1.1 GHz speed grade, functional mode
#
# The two-lane block's constraints with the core clock at 909 ps. The bounds of rst_n and of the
# crossings follow the core period, as there.

# Times in ps and loads in fF, as in the ASAP7 Liberty

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan and test controls off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Tile input from the rasterizer (clk)
set tile_inputs [get_ports {tile_in_valid tile_in_data[*]}]
set_input_delay {*}$core_clock -max 400 $tile_inputs
set_input_delay {*}$core_clock -min 0 $tile_inputs
set_output_delay {*}$core_clock -max 400 [get_ports tile_in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tile_in_ready]

# Image output to the comparator (clk)
set_input_delay {*}$core_clock -max 500 [get_ports image_out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports image_out_ready]
set image_outputs [get_ports {image_out_valid image_out_data[*]}]
set_output_delay {*}$core_clock -max 500 $image_outputs
set_output_delay {*}$core_clock -min 0 $image_outputs

# AHB-Lite slave (hclk)
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$fabric_clock -max 1800 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_output_delay {*}$fabric_clock -max 1800 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# Fabric reset, released on an hclk edge by the fabric like the bus signals
# Its assertion may fall between edges, which these delays do not time. hresetn reaches only the
# registers that it resets, so such an assertion can only reset them.
set_input_delay {*}$fabric_clock -max 1800 [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0 [get_ports hresetn]

# Scan ports, chains 0 to 6 on clk and chain 7 on hclk
set_input_delay {*}$core_clock -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric_clock -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# Core reset
# rst_n has no clock, so its paths start at the port at the clock edge, with no tree latency. The
# zero delay on clk only gives the port a place in the timing graph.
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asserted without a clock and also forces tile_in_ready and image_out_valid low through
# gates, so its paths are bounded to one core period (909 ps) instead of being timed against a clock.
# The bound ignores the latency at both ends: counting the input from the mean clock arrival, as the
# two-lane block does, took the whole insertion delay (about 300 ps) off the port-to-port paths alone.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock, because it is asynchronous.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing goes through a two-stage synchronizer or is held stable
# by a synchronized handshake, so each path is bounded to the core period to keep the skew of a
# Gray count or a held word under one cycle of the faster clock.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning, because no edge of one is related to the other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
