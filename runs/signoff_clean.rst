Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit ``11c19ac`` with an empty
build folder and an empty ``HOME``. It synthesized, placed, routed and
streamed the block from the committed files, then ran the sign-off command in
full and the project's own checks. The layout came out the same as in
``signoff_recorded``, and every figure matched the record::

    PASS  record       19 of 19 items passed, 0 s
    figures: bench_tile_cycles=10871 synth_cells=53773 die_area_um2=35694 cell_area_um2=10106
    power_mw=34.623 setup_slack_ns=0.033331 hold_slack_ns=0.009955 die_aspect_ratio=1.0284
    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks on the same layout::

    pass M7 reservation: 16 stripes of 4.096 um every 12.288 um, 33.3%, 5404 signal shapes on M7 outside them
    pass SLVT share: 5387 of 61202 cells, 8.8%
    pass scan chains: 8 chains of 2144 2144 2144 2144 2144 2144 2141 270 flops
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS

The whole run took about 30 minutes, most of it in the sign-off command.
