Release 1.1
===========

The release commit ``c6c28df`` was cloned into an empty folder beside the
locked limits, and ``make signoff`` and then ``make views views-self-test``
were run in the clone at 8 threads, with an empty ``HOME`` and an empty build
folder. The run synthesized the RTL, ran the layout flow to GDS, ran the
sign-off command in full with the lock check applied and the power goal
judged, ran the project's own checks, and wrote every hand-off view.
``make signoff`` took 44 minutes, slower than alone because the test command
ran beside it.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 600 s
    PASS  slack        42 of 42 items passed, 632 s
    PASS  power        4 of 4 items passed, 1784 s
    PASS  mutants      2 of 2 items passed, 1909 s
    PASS  ir           2 of 2 items passed, 2111 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_tile_cycles=10871 synth_cells=47890 die_area_um2=35694 cell_area_um2=9892.5
    wire_length_um=4.1396e+05 power_mw=21.404 setup_slack_ns=0.021876 hold_slack_ns=0.004856
    die_aspect_ratio=1.0284
    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are the tile period (10,871 of at most 11,520 cycles), the aspect
ratio, the die area and, new in this release, the power (21.404 of at most
29 mW). The project's checks on the same layout, where the equivalence proof
of the hand-off netlist passed as well (Tools document, Log excerpts)::

    pass outline: 191.592 x 186.300 um, 35693.6 um2, aspect 1.028
    pass utilization: 57.6% of a 33294 um2 core with taps and macros, floorplan stops above 55% at the start
    pass SLVT share: 5800 of 53133 cells, 10.9%
    pass scan chains: 8 chains of 2151 2151 2151 2151 2151 2151 2149 272 flops
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    all 16 arcs agree within 5 ps
    the outline and all 246 pins of the abstract agree with the GDS
    2 passed, 0 failed   (view checks on their bad inputs)

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, functional mode
     - +21.9 ps
     - +175.4 ps
     - +240.4 ps
   * - hold slack, functional and shift mode
     - +6.9 ps
     - +8.1 ps
     - +4.9 ps

Other figures: power 21.4 mW on the sustained workload at TT, 10.0 mW of it in
the macros, against 34.7 mW for release 1.0; static IR drop 0.51% (3.59 mV) on
VDD and 0.74% (5.17 mV) on VSS with the assumed bumps; 53,133 placed cells
without taps, 57.6% of the core with taps, end caps and macros; DRC and the
router clean; coverage 99.2% of lines and 99.4% of branches; mutants 28 of 30
and 17 of 20.

Power by group, before and after (``make power-table``, from this run and
record ``release_1_0``):

.. code-block:: text

   group, mW                release_1_0   release_1_1
   registers                    15.78          5.32
   clock network                 7.70          4.44
   combinational logic           1.22          1.64
   macros, as specified         10.00         10.00
   total                        34.70         21.40

   unit, mW (with its macros)   release_1_0   release_1_1
   clock tree buffers            7.53          3.77
   lane 0, FFT                   5.75          1.82
   lane 1, FFT                   5.53          1.75
   detect and accumulate         2.34          2.05
   lane 0, corner turn           2.15          1.89
   lane 0, kernel multiplier     2.12          1.62
   lane 1, kernel multiplier     2.12          1.62
   lane 1, corner turn           2.11          1.84
   mask spectrum                 1.97          1.69
   tile buffer                   1.28          1.13
   logic without a unit name     1.00          1.18
   output stage                  0.25          0.25
   buffers added in layout       0.23          0.47
   sequencer, register interface, lane control   0.32   0.33

The final DEF, the hand-off netlist, LEF, SPEF, Liberty views, constraints and
arc table of the clone were equal byte for byte to those of the working-tree
run that recorded the figures (``make signoff SIGNOFF_ARGS=--record``, on
commit ``21927ed`` with the release documents), and the GDS differed only in
the dates of its library and structure headers. The hand-off netlist was equal
to sign-off's own export. ``make integration-tables cell-breakdown
unit-picture power-table RECORD=release_1_1`` in the clone rewrote
``doc/pins.rst``, ``doc/layout_figures.rst``, ``doc/cell_breakdown.rst``,
``doc/power.rst`` and both pictures unchanged.

Compared with release 1.0, the pin table is equal but for its record name,
and the LEF is the file that release 1.0's abstract gives under the same
obstruction rule. The Liberty arcs at the boundary moved by up to 25 ps (the
Integration notes list them).

The test command (``.ci/run``) passed in another clone of the same commit
with an empty ``HOME``, 9 steps of 9 in 18 minutes while this run went on.

What failed on the way
----------------------

The first clean run of this release, on an earlier commit, was stopped when
the working-tree run's equivalence job for the hand-off netlist ended without
an answer after 1,200 s (exit 2), because the RTL reads an x at
the ring pointers' unreachable codes. Naming both resets still found nothing
within 10 minutes; taking an x of the RTL as any value proved both netlists
in under 30 s, and a netlist with one wrong gate failed the same job (Tools
document, Equivalence). The flow of that stopped run had given a final DEF
equal to the working tree's.
