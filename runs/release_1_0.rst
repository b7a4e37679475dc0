Release 1.0
===========

The release commit ``6a5c143`` was cloned into an empty folder, and
``make signoff`` and then ``make views views-self-test`` were run in the clone
at 8 threads, with an empty ``HOME`` and no build folder. The clone has no
copy of the locked limits beside it, so the sign-off command's lock check had
nothing to compare there (N/A); in the working tree it passes. The run
synthesized the RTL, ran the layout flow to GDS, ran the sign-off command in
full and the project's own checks, and wrote every hand-off view. It took 31
minutes.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 407 s
    PASS  electrical   13 of 13 items passed, 389 s
    PASS  ir           2 of 2 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_tile_cycles=10871 synth_cells=53964 die_area_um2=35694 cell_area_um2=9770.5
    wire_length_um=3.4819e+05 power_mw=34.704 setup_slack_ns=0.047176 hold_slack_ns=0.004035
    die_aspect_ratio=1.0284
    SIGNOFF PASS render_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's checks on the same layout, where the equivalence proof of the
hand-off netlist passed as well (Tools document, Log excerpts)::

    pass outline: 191.592 x 186.300 um, 35693.6 um2, aspect 1.028
    pass SLVT share: 6187 of 57225 cells, 10.8%
    pass scan chains: 8 chains of 2144 2144 2144 2144 2144 2144 2143 272 flops
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    all 16 arcs agree within 5 ps
    2 passed, 0 failed   (view checks on their bad inputs)

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, functional mode
     - +47.2 ps
     - +195.2 ps
     - +251.7 ps
   * - hold slack, functional and shift mode
     - +16.3 ps
     - +8.8 ps
     - +4.0 ps

Other figures: power 34.7 mW on the sustained workload at TT, 10.0 mW of it in
the macros; static IR drop 0.97% (6.79 mV) on VDD and 1.27% (8.89 mV) on VSS
with the assumed bumps; 57,225 placed cells without taps, 57.2% of the core;
DRC and the router clean; coverage 99.2% of lines and 99.4% of branches;
mutants 27 of 30 and 18 of 20.

The final DEF, the hand-off netlist, the LEF and the arc table of the clone
were equal byte for byte to those of the working-tree run of record
``signoff_closure`` (second run), and so were its figures. ``make
integration-tables cell-breakdown unit-picture RECORD=release_1_0`` in the
clone rewrote ``doc/pins.rst``, ``doc/layout_figures.rst``,
``doc/cell_breakdown.rst`` and the unit picture unchanged.

The test command (``.ci/run``) passed in another clone of the same commit
with an empty ``HOME``, 9 steps of 9 in 12 minutes while this run went on.
