Recorded sign-off
=================

The full sign-off run was repeated on the layout of ``signoff_final``, with
``signoff/pending`` emptied and ``--record``, which writes the block's main
figures to ``runs/signoff.csv``. Every check passed::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=10871 synth_cells=53773 die_area_um2=35694 core_area_um2=33294
    cell_area_um2=10106 wire_length_um=3.5311e+05 power_mw=34.623 period_ns=1
    setup_slack_ns=0.033331 hold_slack_ns=0.009955 timed_endpoints=63240 exceptions=16
    excepted_endpoints=968 max_delays_ns=1 die_aspect_ratio=1.0284
    SIGNOFF PASS render_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of ``signoff_final``, so the layout is the same. Later
runs hold the figures to within 2% of this record. The project's own checks
passed on the same layout: the floorplan check (11 of 11), the scan shift
simulation through all eight chains and the reset simulation from unknown
state.

Not judged by this run: antennas (the kit has no antenna rules), frozen and
rebuilt (nothing is frozen or committed as a view), levels (the block is flat)
and faults (no project fault is listed).
