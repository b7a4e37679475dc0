Sign-off of the fixed outline
=============================

``make signoff`` was run in the working tree at commit ``74372e0`` with the
reset_phases bench run added (``de14f15``), on the layout of record
``hold_closure``: the fixed outline, the retimed core reset, the SRAM clock
gates moved up the tree and the lower hold margins. It ended with
``SIGNOFF FAIL``:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 376 s
            fail slew/func/SS: 4 pins over; worst u_mask_spectrum.u_word_gate.u_cell/SE 0.3217 ns
            (at most 0.32), u_tile_buffer.u_transpose.u_queue_gate.u_cell/SE 0.3215 ns (at most 0.32)
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 9804.6, recorded as 10106 (within 202)
            fail excepted_endpoints: 972, recorded as 968 (within 0.02)
    figures: bench_tile_cycles=10871 synth_cells=54058 die_area_um2=35694 cell_area_um2=9804.6
    power_mw=34.873 setup_slack_ns=0.035873 hold_slack_ns=0.000218 die_aspect_ratio=1.0284
    SIGNOFF FAIL render_engine (not signed off): 27 passed; failed: electrical, record

Every other check passed: the goal of at most 35,700 um2 of die (35,694),
timing in both modes at SS, TT and FF, DRC, LVS, IR drop (1.34%), power,
crossings, equivalence, gate-level simulation, coverage and mutants (27 of 30
and 18 of 20). The floorplan check passed 11 of 11, and the scan shift and
reset simulations and the equivalence of the hand-off netlist passed.

Causes and fixes
----------------

Slew on the test enables. ``test_mode`` reached 15 clock gates through one
BUFx2 that setup repair had left. The functional constraints hold
``test_mode`` and ``scan_en`` at 0, and the repair of slew and load skipped
the constant nets. The placement and global-route stages now lift that case
analysis while ``repair_design`` runs (``c8867d3``).

Record. The record of the previous layout no longer applies, because cell
area fell by 3% with the hold buffers and the new reset synchronizer adds four
excepted endpoints. The record is taken again from the layout that passes.

Hold at the ports. Sign-off read the worst hold slack as +0.2 ps at SS and
FF, on ``tile_in_data[12]`` into the tile buffer's beat register, where the
flow had reported +5.1 ps. The port delays count from a register near the
clock's mean arrival, which the constraints pick for the corners loaded. With
the slow and fast corners in one session, the flow's pick is not each
corner's own, so the flow read the input ports' hold a few ps better than
sign-off, which times one corner at a time. Two more ECO passes now repair
hold with one corner a session, first the fast and then the slow one, so that
they read the ports as sign-off does.

Mutants. The sign-off mutants check reports mutant 100 (the kernel access
loads its lane every cycle) and 106 (the tile buffer's ``reading`` never set)
as the control survivors, 106 being the former 105 renumbered by the reset
change.

Second run
----------

``make signoff`` was run again in the working tree at commit ``fa5bccc``, on
the layout that those fixes and the acknowledge change (``6818df1``) gave:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 384 s
    PASS  slack        42 of 42 items passed, 399 s
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 9770.5, recorded as 10106 (within 202)
            fail excepted_endpoints: 972, recorded as 968 (within 0.02)
    figures: bench_tile_cycles=10871 synth_cells=53964 die_area_um2=35694 cell_area_um2=9770.5
    power_mw=34.704 setup_slack_ns=0.047176 hold_slack_ns=0.004035 die_aspect_ratio=1.0284
    SIGNOFF FAIL render_engine (not signed off): 28 passed; failed: record
    SCAN SHIFT PASS
    RESET SIMULATION PASS

Every check but the record passed, the floorplan check passed 11 of 11, and
the equivalence proof of the hand-off netlist passed (Tools document, Log
excerpts).
The worst hold slack is +4.0 ps at FF, on a scan path that the functional mode
times too, and the tile input's hold rose from +0.2 to over +5 ps. The figures
of this run were recorded in ``runs/signoff.csv`` with ``make record-figures``
(``scripts/record_figures.py``, which refuses a report of a run that left
checks out and was seen doing so on the report of ``make signoff-timing``).
The clean-checkout run of the release commit must reproduce them
(``release_1_0``). The run took 27 minutes at 8 threads.
