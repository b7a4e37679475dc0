# Three-lane level settings

# Fix the outline
# The core is near square at 52% starting utilization of the first three-lane synthesis
# (23,560 um2 of cells and macro outlines), 3,944 sites by 788 rows, as derived in the Implementation
# document. The square core leaves a band of about 44 um between the north and south macros,
# where lane 2 runs.
set margin_x 4.32
set margin_y 2.16
set core_width 212.976
set core_height 212.76
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set stack_gap 0.96
set macro_width_large 16.72
set macro_height_small 42.0
set macro_height_large 84.0
set centre_y [expr {$core_height / 2}]
set stack_height [expr {2 * $macro_height_small + $macro_height_large + 2 * $stack_gap}]

# Snap a y to the 48 nm grid that aligns the macros' M4 pins with the tracks
proc pin_grid {y} {
    return [format %.3f [expr {floor($y / 0.048 + 1e-6) * 0.048}]]
}

# Rows of the macros
# The mask spectrum stands central in y on the west edge with a tile buffer above and below it.
# Lane 0's macros stand on the north edge, lane 1's on the south edge, and lane 2's, the
# accumulator's and the mask spectrum's on the centre line.
set core_top [expr {$margin_y + $core_height}]
set centre_row [pin_grid [expr {$margin_y + $centre_y - $macro_height_large / 2}]]
set ping0_row [pin_grid [expr {$centre_row + $macro_height_large + $stack_gap}]]
set ping1_row [pin_grid [expr {$centre_row - $stack_gap - $macro_height_small}]]
set north_row [pin_grid [expr {$core_top - $macro_height_large}]]
set south_row $margin_y

# Columns of the macros
# The kernel banks of lanes 0 and 1 keep the two-lane block's room of 25.5 um for their
# multipliers east of the west stack. Lane 2's kernel bank stands east of them, clear by a
# channel of two pin strips, with its multiplier in the band west of it, on the spectrum's
# broadcast. The corner turns of lanes 0 and 1 leave 30.8 um for detect and accumulate west of
# the accumulator, and lane 2's corner turn stands one channel west of them, so that lane 2's FFT
# lies in the band between its two macros.
set multiplier_room 25.536
set detect_room 30.8
set channel 8.64
set accumulator_column [format %.3f [expr {$margin_x + $core_width - $macro_width_large}]]
set bank_column [format %.3f [expr {$margin_x + $macro_width_large + $multiplier_room}]]
set bank2_column [format %.3f [expr {$bank_column + $macro_width_large + $channel}]]
set turn_column [format %.3f [expr {$accumulator_column - $detect_room - $macro_width_large}]]
set turn2_column [format %.3f [expr {$turn_column - $channel - $macro_width_large}]]

# Turn the west stack by MY so that its pins face east to the logic
set macro_places [list \
    [list fakeram7_256x32 {u_tile_buffer.*u_ping0} $margin_x $ping0_row MY] \
    [list fakeram_256x128 {u_mask_spectrum} $margin_x $centre_row MY] \
    [list fakeram7_256x32 {u_tile_buffer.*u_ping1} $margin_x $ping1_row MY] \
    [list fakeram_256x128 {g_lane\W+0\W.*u_kernel_multiplier} $bank_column $north_row R0] \
    [list fakeram_256x128 {g_lane\W+0\W.*u_corner_turn} $turn_column $north_row R0] \
    [list fakeram_256x128 {g_lane\W+1\W.*u_kernel_multiplier} $bank_column $south_row R0] \
    [list fakeram_256x128 {g_lane\W+1\W.*u_corner_turn} $turn_column $south_row R0] \
    [list fakeram_256x128 {g_lane\W+2\W.*u_kernel_multiplier} $bank2_column $centre_row R0] \
    [list fakeram_256x128 {g_lane\W+2\W.*u_corner_turn} $turn2_column $centre_row R0] \
    [list fakeram_256x128 {u_detect_accumulate} $accumulator_column $centre_row R0]]
foreach place $macro_places {
    puts "macro [lindex $place 1] at [lrange $place 2 end]"
}

# Start the reserved M7 stripes 67 tracks in from the west edge
# Eighteen stripes span 212.992 um of the 221.616 um die, and this origin splits the rest between
# the two ends, so that neither end leaves more free M7 than the gap between two stripes.
set stripe_origin 4.288

# Bound the skew of the clock tree more tightly than at two lanes
# With the two-lane bound of 30 ps the gated branches of the larger tree clocked their registers up
# to 30 ps after the leaves that feed them at FF, and 714 hold cells padded those paths. A bound of
# 20 ps balances them closer, for 577 hold cells and about a fifth more clock buffers.
set clock_max_skew 20

# Clock each SRAM from three buffer levels above its first branch
# The larger tree of three lanes runs its upper levels on longer wires, so two levels up gave the
# macros only 15 to 27 ps of lead on their write-data registers at FF, and 839 hold cells went to
# the macros' inputs. A third level brings the lead back to the two-lane block's 40 ps or so.
set sram_gate_levels 3

# Add 2 ps of hold uncertainty at the kernel banks' write-data registers in the ECO's hold repair
# Sign-off's extraction read the banks' read-merge-write path 1.5 ps worse than the flow's
# (+3.7 ps against +5.2 ps at FF), below the goal of +4 ps. A margin of 6 ps on every end met it
# but took 604 hold cells.
set hold_extra_uncertainty {{*u_kernel_multiplier.u_bank.write_data_q*/CLK} 2}

# Repair hold to 7 ps in the ECO
# Sign-off read the scan shift paths between neighbouring flops (QN straight to SI) up to 2.2 ps
# worse than the flow at FF (+3.0 ps against +5.2 ps), below the goal of +4 ps.
set hold_margin 7

# Repair setup to 45 ps at global routing and in the ECO
# Sign-off read five register paths of the FFT twiddle multipliers between +38.3 and +39.7 ps at SS,
# below the goal of +40 ps, where the repair to 30 ps had left them.
set setup_margin 45

# Bound rst_n's paths to the stream handshakes 15 ps tighter in the setup repairs at global routing
# and in the ECO
# They start at the clock's mean arrival, which the larger tree puts later than at two lanes, and
# sign-off read rst_n to image_out_valid at +33.8 ps at SS, below the goal of +40 ps, where the
# flow's repair to 30 ps had left it.
set reset_path_margin 15

# Rebuild image_out_valid's gate in the ECO so that rst_n passes one NOR2 to the port buffer
# The repairs only resized the OR4 of synthesis's INV(OR4(~rst_n, ...)), the slowest gate on the
# path (41 to 47 ps at SS), and gained under 1 ps (flow/reset_gate.tcl).
set reset_gate_outputs {image_out_valid}

# Buffer image_out_ready again when the clock tree stage loads the placement
# The placement's setup repair took its port buffer away in the layout of the repaired RTL, and
# left the port driving logic. The shared placement script stays as it is, because any change of it
# moves every level's placement.
if {[info exists ::clock_tree_built] && !$::clock_tree_built} {
    foreach iterm [[[ord::get_db_block] findNet image_out_ready] getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -net image_out_ready -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_image_out_ready \
                -net_name port_image_out_ready
            detailed_placement
            puts "input port image_out_ready buffered again"
            break
        }
    }
}
