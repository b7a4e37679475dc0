Releases
========

Each release of the render engine is one commit, rebuilt from a clean
checkout by ``make signoff`` and ``make views`` with an empty build folder and
an empty ``HOME``. The newest comes first.

Release 1.6
-----------

Release 1.6 is commit ``38f9a1b``. It adds the 1.1 GHz speed grade of the
two-lane block, ``render_engine_1100``, for the processor member with 32
engines on a 1.76 Gpixel/s stream, as a drop-in replacement: its module keeps
the name ``render_engine``, and its outline, pins, pin order, pin layers, LEF
obstructions and M9 straps are release 1.5's. Its ID reads 0x0001_1602, with
speed grade 1 in bits 19:16 (Interface document, ID register). The hand-off
database is ``build/spares_1100/final.*`` and the views are in
``build/spares_1100/views``. Releases 1.3 to 1.5 are rebuilt from the same
checkout, their DEFs byte-equal, and ``render_engine_id`` and
``render_engine_l3_id`` signed off as before.

Changes
~~~~~~~

- The grade's RTL is release 1.5's ID copy with ``eco/rtl_1100.patch``
  (``make TOP=render_engine_1100 grade-sources``): ``image_out_data`` from an
  output register, the revision bits from tie cells in a kept wrapper
  (``eco/metal_revision.sv``), and the speed grade field. No stage is added
  inside a lane, so ``G`` stays 126 and the tile period 10,871 cycles.
- The grade's bench is release 1.5's with ``eco/tb_render_engine_1100.patch``:
  ``clk`` at 0.909 ns, ``hclk`` at 4.0 ns, every ID field, the expected
  revision from ``+id_revision``, and the run ``ready_stop_window``.
- Constraints in ``constraints/render_engine_1100``: ``clk`` at 909 ps, and
  ``rst_n`` counted from the port edge at both ends in both modes.
- The grade's flow (``make TOP=render_engine_1100``, 4 threads): synthesis at
  high effort at the grade's clock, the pins of release 1.5's DEF
  (``flow/render_engine_1100_pins.tcl``, generated), a 15 ps skew bound, each
  SRAM's clock gate 40 ps ahead at FF, the tile input's beat gate ahead, the
  revision ties kept and placed by the register interface, and spares by the
  rules of release 1.4.
- Sign-off configuration ``render_engine_1100`` with the locked limits, the
  energy goal at 0.909 ns a cycle, setup +20 ps and hold +4 ps goals, and three
  faults in the grade's changes.
- New project checks: ``make grade-paths`` (the path table), ``make
  check-grade-output-stage``, ``make check-bench-1100``, ``make
  grade-revision-step`` (a revision step on a copy of the hand-off netlist,
  read back at gate level), ``make grade-arcs`` and ``make check-boundary``
  against release 1.5's views.
- Shared scripts: the level's module name comes from ``MODULE``, the SRAM gate
  and early gate moves in ``flow/cts.tcl``, the revision ties in
  ``flow/place.tcl`` and ``flow/floorplan.tcl``, and each mode's view from the
  level's constraints folder. None of them changes a 1.0 GHz layout, as the
  byte-equal DEFs show.
- The ID budget of release 1.5 counts the four revision AO22s and equivalent
  gate forms (records ``id_budget_1_5``, ``id_budget_forms``).

Views
~~~~~

``make TOP=render_engine_1100 views`` writes the grade's views into
``build/spares_1100/views``, named ``render_engine_1100.*`` and describing the
cell ``render_engine``. Its abstract and DEF boundary equal release 1.5's
two-lane block's (``make TOP=render_engine_1100 check-boundary``), and ``make
TOP=render_engine_1100 grade-arcs`` compares its Liberty arcs with that
block's by port group. ``image_out_data``'s latest clock-to-output falls by
135 ps at SS, the tile input's setup grows by 54 ps and the bus address's by
40 ps (Integration notes, 1.1 GHz speed grade). The 1.0 GHz blocks' views are
release 1.5's.

Sign-off run
~~~~~~~~~~~~

The run of record ``release_1_6`` built commit ``64a0960`` from a clean
checkout beside the locked limits, with an empty build folder and an empty
``HOME``, and ended with ``SIGNOFF PASS`` for all three configurations. Three
scripts of the grade's views failed there and were mended in the commits up to
``38f9a1b``, which touch no layout or sign-off input. The grade's views and
self-test were run again at ``aeede35``, and its boundary check and arc
comparison at ``38f9a1b``, in the same clone and build folder (record
``release_1_6``).

.. list-table::
   :header-rows: 1

   * - figure
     - specification or goal
     - ``render_engine_1100``
     - ``render_engine_id`` and ``render_engine_l3_id``
   * - setup slack at SS, TT and FF
     - at least +20 ps at SS at 0.909 ns (grade)
     - +64.3, +179.0 and +220.5 ps
     - as release 1.5
   * - hold slack at SS, TT and FF
     - at least +4 ps
     - +11.7, +7.6 and +4.2 ps
     - as release 1.5
   * - hold cells
     - at most 400
     - 355
     - 380 and 318
   * - power and energy per tile at TT
     - at most 283.3 nJ a tile (grade)
     - 27.29 mW, 269.6 nJ
     - 23.69 and 30.84 mW
   * - tile period
     - at most 11,520 cycles
     - 10,871
     - 10,871 and 8,697
   * - SLVT share, utilization
     - at most 32%
     - 21.4%, 58.4%
     - 13.2% and 13.6%
   * - static IR drop, DRC, LVS, router
     - at most 3%; clean
     - 0.85%, 0, clean, 0
     - 0.75% and 0.70%, clean
   * - coverage, mutants
     - 90%; 85% and 70%
     - 98.9% and 99.2%; 28 of 30 and 17 of 20
     - as release 1.5
   * - faults planted, caught
     - each caught
     - 3 of 3
     - 3 of 3 each

Open items
~~~~~~~~~~

- The grade's hold cells vary by tens from one tree to the next; the layout of
  record takes 355 of 400.
- The grade's hold at FF is +4.2 ps, on the same flow-to-sign-off extraction
  gap as the 1.0 GHz blocks.
- A fault in the output register's select of a taken beat passes the block's
  bench, because the skid buffer never holds two beats there; the output
  stage's own test catches it.
- The grade's revision step is simulated at gate level with zero delay on a
  netlist copy, not routed or timed.
- The 1.0 GHz blocks' constraints still start ``rst_n`` at the mean clock
  arrival; only the grade's count it from the port edge.

Release 1.5
-----------

Release 1.5 is commit ``12ad15b``. It adds a read-only ID register at 0x000C
to both blocks as the first metal-only change on the spare cells of release
1.4 (Interface document, ID register). It reads 0x0000_1502 at two lanes and
0x0000_1503 at three: the lane count, metal revision 0 and release 1.5. Every
cell of the release 1.4 layouts keeps its master, place and orientation, fill
included, and only the wires and vias of the changed nets differ. The hand-off
databases are ``build/id/final.*`` for ``render_engine`` and
``build/id_l3/final.*`` for ``render_engine_l3``.

Changes
~~~~~~~

- The RTL change and the bench changes are patches in ``eco/``, which ``make
  eco-sources`` applies exactly to copies in ``build/eco``. The released RTL,
  benches, cases and layout scripts of releases 1.3 and 1.4 are unchanged,
  and ``make`` rebuilds both earlier databases byte-equal to their releases
  (``make check-base``).
- ``make id-plan`` maps the change onto the spares nearest its loads, and
  ``make id-eco`` (``flow/id_eco.tcl``) rewires 53 pins at two lanes and 60
  at three, and routes only the changed nets. A revision bit of ID is set
  later by moving one tie pin (Integration notes, ID register).
- Sign-off configurations ``render_engine_id`` and ``render_engine_l3_id``
  name the patched copies in design files of their own, keep the base layers,
  pins, pin order and outline of release 1.4 by the frozen check, compare the
  layout with the released synthesis carrying the same change (proved equal
  to the patched RTL by ``make id-synth-equiv``), and plant three faults in
  the new read term that the patched bench must catch.
- New project checks: ``make check-id-connections`` (every rewired pin and
  net against the plan), ``make check-spares`` with the plan's used spares,
  ``make id-paths`` on the routed layout, ``make id-rerouted-nets``, ``make
  id-arcs`` (the bus arcs against release 1.4's), and the hold-cell count
  held to release 1.4's. ``HANDOFF`` now defaults to ``id``; ``spares`` gives
  release 1.4's layout and ``released`` release 1.3's.

Views
~~~~~

``make views`` writes the same views as in release 1.4 from the ID layout,
into ``build/id/views`` and ``build/id_l3/views``. The outline, pins, pin
order, LEF pins, supply straps and pin tables equal release 1.4's. The bus
inputs' setup arcs grow with the new decode, by up to 124.6 ps at SS at two
lanes and 131.9 ps at three, and their hold arcs shrink by up to 7.6 ps;
the other arcs move by less than 3 ps (``make id-arcs``).

Sign-off run
~~~~~~~~~~~~

The run of record ``release_1_5`` built this commit from a clean checkout
beside the locked limits, with an empty build folder and an empty ``HOME``,
and ended with ``SIGNOFF PASS`` for both ID configurations:

.. list-table::
   :header-rows: 1

   * - figure
     - specification or goal
     - ``render_engine_id``
     - ``render_engine_l3_id``
   * - setup slack at SS, TT and FF
     - no negative slack; at least +40 ps at SS
     - +56.1, +192.2 and +251.3 ps
     - +49.6, +170.0 and +229.9 ps
   * - hold slack at SS, TT and FF
     - no negative slack; at least +4 ps
     - +13.6, +9.6 and +4.4 ps
     - +17.3, +11.5 and +5.4 ps
   * - hold cells
     - as in release 1.4, 380 and 318
     - 380
     - 318
   * - power over the steady window at TT
     - at most 23.72 mW; energy per tile at most 283.3 nJ
     - 23.69 mW
     - 30.84 mW, 268.2 nJ a tile
   * - frozen against release 1.4
     - base layers, pins, pin order, outline
     - no change; 40 nets rerouted
     - no change; 47 nets rerouted
   * - new paths from the bus ports, setup at SS and hold at FF
     - at least +40 ps and +4 ps
     - +1,390.1 and +48.8 ps
     - +1,369.9 and +57.1 ps
   * - static IR drop, DRC, LVS, router
     - at most 3%; clean
     - 0.75%, 0, clean, 0
     - 0.70%, 0, clean, 0
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70%
     - 99.2% and 99.4%; 28 of 30 and 17 of 20
     - 99.2% and 99.2%; 27 of 30 and 15 of 20
   * - faults in the ID read term
     - each caught
     - 3 of 3
     - 3 of 3

Open and assumed
~~~~~~~~~~~~~~~~

- Every item of release 1.4 below still stands for both blocks.
- The equivalence reference of sign-off is the released synthesis netlist
  with the change made on it, proved equal to the patched RTL by the
  project's checker. A fresh build of the patched RTL maps one FFT
  multiplier otherwise, and sign-off's check left 23 of its registers
  undecided against the ECO netlist (record ``id_eco``).
- At three lanes the ECO's route moved the pin access of three nets that the
  change does not touch (record ``id_eco``).
- The modules beside the register interface keep only 2 and 3 AO22, so a
  later fix that needs AO22 there must use AOI22 with an inverter or reach
  farther modules. The ID budget, counted with the four revision AO22s,
  finds the AO22 covered 1.4 and 1.6 times in its own master, short of the
  plan's twice over (record ``id_budget_1_5``). A later commit counts an
  AOI22 with an inverter as an AO22, which covers it 2.8 and 3.2 times
  (record ``id_budget_forms``).
- A mutant of the read-hit list that an extra draw of the mutant check puts
  in survives, because it changes the read data only in ERROR data phases,
  which AHB-Lite leaves undefined (Verification document, ID register).
- The revision step was simulated on copies of the ECO netlists with moved
  ties, not routed (Design review, ID register change).

Release 1.4
-----------

Release 1.4 is commit ``a8fe300``. Both blocks now carry spare cells, so that
a later logic fix can be made in the metal and via layers alone. The spares
were laid into the released layouts of release 1.3 by an ECO, and the
hand-off databases are the ECO's: ``build/spares/final.odb``, ``.def`` and
``.gds`` for ``render_engine`` and ``build/spares_l3/final.*`` for
``render_engine_l3``. The RTL, benches, constraints and layout scripts of
both levels are those of release 1.3, and ``make`` rebuilds each released
database byte-equal to release 1.3's before the ECO runs on it.

Changes
~~~~~~~

- Spare modules of 21 LVT cells (two inverters and a stronger one, two
  buffers and a stronger one, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22,
  OAI22, XOR2, XNOR2, AO22, a tie-low and a tie-high cell) on a grid of
  26 um at two lanes and 30 um at three, with a denser group beside the
  register interface and sequencer: 41 modules and 861 cells at two lanes,
  54 and 1,134 at three. There are no spare flip-flops, so a change that
  needs a new register is not metal-only (Design review, E1).
- ``make spares`` is the ECO on the released database (``flow/spares.tcl``,
  on the plan of ``scripts/spare_plan.py`` and ``flow/spares.toml``). It
  moves, resizes and removes no signed-off cell, and the frozen check of
  sign-off confirms it (Design review, E2).
- Sign-off configurations ``render_engine_spares`` and
  ``render_engine_l3_spares`` include the locked limits, the goals of release
  1.3 and a frozen table against the released DEF. ``make signoff`` and
  ``make views`` now work on the ECO's layout; ``HANDOFF=released`` gives
  release 1.3's.
- New project checks: ``make check-base`` (the released DEF's SHA-256),
  ``make check-spares`` (spares by type and module, places against the grid,
  ties, open outputs, SLVT share, reach), ``make rerouted-nets`` (nets that
  the ECO's route moved, with their slack before and after) and ``make
  check-boundary`` (abstract, pins, pin order, straps and die against
  release 1.3's). The test command runs the spare check and the boundary
  comparison on small cases and bad inputs.
- The ID register of release 1.5 is mapped onto the spares on paper in the
  Implementation document (``make id-paths``, ``make id-taps``, Design
  review, E3). The modules within 25 um of the register interface hold its
  gates at least 3.2 times over.

Views
~~~~~

``make views`` writes the same views as in release 1.3 from the ECO's layout,
into ``build/spares/views`` and ``build/spares_l3/views``. The outline, pins,
pin order, LEF pins, supply straps and pin tables equal release 1.3's, and
the Liberty arcs moved by at most 0.01 ps at two lanes and 0.24 ps at three.
The LEF obstructions change where the spares' tie wires run.

Sign-off run
~~~~~~~~~~~~

The run of record ``release_1_4`` built this commit from a clean checkout
beside the locked limits, with an empty build folder and an empty ``HOME``,
and ended with ``SIGNOFF PASS`` for both spare configurations:

.. list-table::
   :header-rows: 1

   * - figure
     - specification or goal
     - ``render_engine_spares``
     - ``render_engine_l3_spares``
   * - setup slack at SS, TT and FF
     - no negative slack; at least +40 ps at SS
     - +56.1, +192.2 and +251.3 ps
     - +49.6, +170.0 and +229.9 ps
   * - hold slack at SS, TT and FF
     - no negative slack; at least +4 ps
     - +13.6, +9.6 and +4.4 ps
     - +17.3, +11.5 and +5.4 ps
   * - hold cells
     - as released, 380 and 318
     - 380
     - 318
   * - power over the steady window at TT
     - at most 23.72 mW; energy per tile at most 283.3 nJ
     - 23.69 mW, of it 1.15 uW the spares' leakage
     - 30.84 mW, 268.2 nJ a tile, of it 1.51 uW the spares' leakage
   * - spare cells, placed cells
     - about 1.5% of the placed cells
     - 861, 52,579
     - 1,134, 74,743
   * - die
     - at most 35,700 and 48,110 um2
     - 35,693.6 um2
     - 48,108.4 um2
   * - frozen against release 1.3
     - placement, clock tree, pins, pin order, outline
     - no change; 861 cells added
     - no change; 1,134 cells added
   * - static IR drop, DRC, LVS, router
     - at most 3%; clean
     - 0.75%, 0, clean, 0
     - 0.70%, 0, clean, 0

Open and assumed
~~~~~~~~~~~~~~~~

- Every item of release 1.3 below still stands for both blocks.
- The farthest logic cell lies 25.5 um from a spare module at two lanes and
  26.2 um at three, beside macros, where the plan aims at about 20 um. At two
  lanes the spares are 1.7% of the placed cells.
- The ECO's route moved the wires of 17 and 25 existing nets, one of them a
  leaf of the ``hclk`` tree. Their slack moved by at most 2.1 ps (record
  ``spare_eco``).
- The ID register's mapping is on paper: its hold figures are lower bounds
  and its wires estimates, on the flow's extraction.

Release 1.3
-----------

Release 1.3 is commit ``95014cb``. It adds a second hard macro, the
three-lane derivative ``render_engine_l3``, for the processor member that
serves the scanner stream with 25 engines, so that a tile is due every 9,000
cycles. The two-lane ``render_engine`` stays as released: its synthesized
netlist and final DEF in the release run are equal byte for byte to release
1.2's, and its views, pins and boundary are those of release 1.2.

Changes
~~~~~~~

- ``render_engine_l3`` (``rtl/render_engine_l3.sv``) instantiates
  ``render_engine`` with ``LANES`` = 3 and nothing else, with its own design
  description, sign-off configuration (which includes its locked limits), bench,
  outline, macro places and flow settings (``flow/level_render_engine_l3.tcl``).
  Every make target takes ``TOP=render_engine_l3`` and builds into
  ``build/flow_l3``.
- Two RTL changes are reached only at three lanes (Design review, R13 and
  R14). The kernel access reads a defined lane at the unused fourth code of
  its two-bit lane number, so the derivative's netlists prove equal to the RTL
  with its x kept. A lane with no work in a round (lanes 1 and 2 in the
  forward round, lane 2 in the last inverse round) is held through the image
  port's stall copies, which brought the derivative's energy per tile from
  295.8 to 268.2 nJ.
- The derivative's bench is the two-lane bench with the module under test and
  the tile-period limit changed, generated by ``scripts/derive_bench.py``.
  The unit tests of the lane-dependent units, the four-state reset run, the
  scan shift run and the mutant proofs also run at three lanes.
- Sign-off's power averages the steady window of the sustained run at both
  levels (Design review, D1). The two-lane goal is restated for the window as
  23.72 mW, and its windowed figure, 23.69 mW, was recorded at release 1.2's
  layout. Energy per tile is the windowed power times the tile period.
  ``make power-window`` checks the windowed figure by a netlist run over a
  shorter window.
- ``make check`` runs each level's function and layout checks side by side,
  with the common steps beside them.

Views
~~~~~

``make views`` builds the same views for each level, and with
``TOP=render_engine_l3`` it writes ``render_engine_l3.gds``, ``.lef``,
``_SS.lib``, ``_TT.lib``, ``_FF.lib``, ``.v``, ``.pg.v``, ``.spef``,
``_func.sdc`` and ``_shift.sdc`` into ``build/flow_l3/views``, as for release
1.1 below. The Integration notes give the derivative's pin table, strap grid,
insertion delay and IR share beside the two-lane block's.

Sign-off run
~~~~~~~~~~~~

The run of record ``release_1_3`` built this commit from a clean checkout
beside the locked limits, with an empty build folder and an empty ``HOME``,
and ended with ``SIGNOFF PASS`` for both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - ``render_engine``
     - ``render_engine_l3``
   * - tile period, output always ready
     - at most 11,520 and 9,000 cycles
     - 10,871
     - 8,697
   * - setup slack at SS, TT and FF
     - no negative slack at 1.0 GHz and 250 MHz; at least +40 ps at SS
     - +56.1, +190.9 and +250.0 ps
     - +49.6, +170.0 and +228.3 ps
   * - hold slack at SS, TT and FF
     - no negative slack, with 8 ps of uncertainty; at least +4 ps
     - +13.6, +9.6 and +4.4 ps
     - +17.3, +11.5 and +5.3 ps
   * - hold cells
     - at most 400 and 600
     - 380
     - 318
   * - power over the steady window at TT
     - at most 23.72 mW; energy per tile at most 283.3 nJ
     - 23.69 mW, 257.5 nJ a tile
     - 30.84 mW, 268.2 nJ a tile
   * - die
     - aspect at most 1.5
     - 35,693.6 um2, 191.592 x 186.300 um, 1.028
     - 48,108.4 um2, 221.616 x 217.080 um, 1.021
   * - cells
     - about 50,000 and 75,000 placed; at most 150,000
     - 47,775 synthesized, 51,718 placed
     - 68,192 synthesized, 73,609 placed
   * - utilization
     - 52% at the start, at most 55%
     - 51.7% at the start, 57.3% routed
     - 52.0% at the start, 57.8% routed
   * - SLVT share
     - at most 32%
     - 13.4%
     - 13.8%
   * - static IR drop
     - at most 3% per rail
     - 0.75%
     - 0.70%
   * - DRC, LVS, router markers
     - clean
     - 0, clean, 0
     - 0, clean, 0
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 99.2% and 99.4%; 28 of 30 and 17 of 20
     - 99.2% and 99.2%; 27 of 30 and 15 of 20

Slacks that touch an SRAM, the power, the energy and the IR drop are
estimates, as in release 1.2. The project's floorplan check (11 of 11 for each
level), the scan shift and reset simulations, the equivalence of each hand-off
netlist with the RTL, the hold cell counts and the Liberty arc comparisons (16
arcs within 5 ps at each level) passed. The test command passed on the same
commit in another clean clone (record ``release_1_3``).

Open and assumed
~~~~~~~~~~~~~~~~

- Every item of release 1.2 below still stands for both blocks.
- The derivative's power, energy per tile and IR drop are estimates, for the
  same reasons as the two-lane block's.
- The derivative's ECO pads hold to 7 ps and setup to 45 ps and rebuilds the
  reset gate of ``image_out_valid`` (record ``l3_lane_hold``), because
  sign-off read those paths a few picoseconds worse than the flow.
- Survivor 106 of the derivative's mutant draw is proved invisible only
  through a probe of its stage, and the kernel multiplier's weight guard can
  no longer be observed at three lanes (Verification document).

Release 1.2
-----------

Release 1.2 is commit ``3d88f13``. It wins back the hold buffers and the
setup margin that release 1.1 gave away, at the outline, pins, boundary and
power of release 1.1, and proves the hand-off netlist against the RTL with
the RTL's x kept. It is the flat ASAP7 hard macro ``render_engine`` at two
lanes and 1.0 GHz, on the frozen outline of 191.592 x 186.300 um.

Changes
~~~~~~~

- Each FFT delay ring reads its last entry at the pointer code that no reset
  reaches, so the read is defined at every code (Design review, P4). The
  equivalence job no longer takes an x of the RTL as any value, and the
  hand-off netlist proves equal to the RTL.
- The clock tree has BUFx8 leaves and no SLVT clock gates. On the new
  netlist's placement the builder's own choice drew 22.17 mW.
- Hold is repaired with the kit's hold cells (HB1xp67 to HB4xp67), one to an
  end: 380 hold cells, from 1,329. ``make signoff`` fails above 400.
- Setup is repaired to 30 ps at global routing and in the ECO: +56.1 ps at
  SS, from +21.9 ps.
- The ECO's hold repair opens the tile inputs' hold window 5 ps early, since
  the flow's extraction reads those nets heavier than sign-off's.
- The sign-off configuration holds the power at most 21.4 mW, the setup
  slack at SS at least +40 ps and every hold slack at least +4 ps as goals.
- ``make build/flow/final_setup_paths.txt`` and
  ``final_clock_gates_FF.txt`` report the worst setup endpoints with their
  clock arrivals, and the write gates of the SRAM wrappers with their
  branches (records ``clock_gates_1_1`` and ``closure_1_2``).
- Die, core, macro positions, pins, M7 stripes, M9 straps and the LEF are
  those of release 1.1, and the generated pin table is equal to release 1.1's
  but for its record name. The Liberty views, netlist, SPEF and GDS are those
  of the new layout (the Integration notes list the arcs that moved).

Views
~~~~~

``make views`` builds the same views in the same way as for release 1.1
(below).

Sign-off run
~~~~~~~~~~~~

The run of record ``release_1_2`` built this commit from a clean checkout
beside the locked limits and ended with ``SIGNOFF PASS``, 29 checks passed,
the lock, the goals and the record among them:

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.2
   * - tile period, output always ready
     - at most 11,520 cycles
     - 10,871
   * - setup slack at SS, TT and FF
     - no negative slack at 1.0 GHz and 250 MHz; at least +40 ps at SS, the
       goal of this release
     - +56.1, +190.9 and +250.0 ps (estimate where a path touches an SRAM)
   * - hold slack at SS, TT and FF
     - no negative slack, with 8 ps of uncertainty; at least +4 ps, the goal
       of this release
     - +13.6, +9.6 and +4.4 ps (estimate where a path touches an SRAM)
   * - hold cells
     - at most 400, the target of this release
     - 380
   * - power, sustained workload at TT
     - at most 21.4 mW, the goal of this release
     - 21.38 mW (estimate, specified macro power)
   * - die
     - at most 35,700 um2, aspect at most 1.5
     - 35,693.6 um2, 191.592 x 186.300 um, 1.028
   * - cells
     - about 50,000 placed
     - 47,775 synthesized, 51,718 placed, 5,297 taps and end caps
   * - utilization
     - 52% at the start, at most 55%
     - 51.7% at the start, 57.3% routed
   * - SLVT share
     - at most 32%
     - 13.4%
   * - static IR drop
     - at most 3% per rail
     - 0.71% (estimate, assumed bumps and specified macro power)
   * - DRC, LVS, router markers
     - clean
     - 0, clean, 0
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 99.2% and 99.4%; 28 of 30 and 17 of 20

The project's floorplan check (11 of 11), the scan shift and reset
simulations, the equivalence of the hand-off netlist with the RTL, the hold
cell count, the Liberty arc comparison (16 arcs within 0.5 ps) and the view
checks on their bad inputs passed. The figures matched those recorded in
``runs/signoff.csv`` (record, 19 of 19), and the layout and views were equal
to the working-tree run's, the GDS but for its header dates. The test command
passed on the same commit.

Open and assumed
~~~~~~~~~~~~~~~~

- Every item of release 1.0 below still stands, with hold slack now +4.4 ps
  at FF and the IR drop 0.71% on the same assumed bumps.
- The SRAM wrappers' write-data registers still clock 20 to 35 ps after the
  registers that form their words at FF, since the tree builder balances a
  clock gate's pin and not its branch. The accumulator's write data takes
  64 hold cells. Moving gates, copying them and tighter skew limits moved the
  misses elsewhere (record ``closure_1_2``).
- The setup margin comes from the repairs, not from the clock: between gated
  branches the capture clock still comes 35 to 60 ps before the launch clock
  at SS.
- The flow's extraction and sign-off's differ on a few nets by about 10% of
  their load, so the tile inputs take a 5 ps hold margin in the ECO.
- Sign-off's own comparison of the netlist with the RTL rests on random
  cycles for 775 of its 47,024 points, the ring entries among them.
- The Liberty views hold no power. Mutant 98's proof assumes ``test_mode``
  low. The FFTs' head and output registers and the twiddle multipliers take
  every edge between tiles.

Release 1.1
-----------

Release 1.1 is commit ``c6c28df``. It recovers power at the outline, pins and
boundary of release 1.0, so that the processor's top level can take it where
release 1.0 stood. It is the flat ASAP7 hard macro ``render_engine`` at two lanes and 1.0 GHz, on the
frozen outline of 191.592 x 186.300 um.

Changes
~~~~~~~

- The FFT delay lines are rings of gated entries, written one entry a cycle,
  in place of shift registers (Design review, P1).
- Each SRAM wrapper clocks its write-data register only for a write and its
  read-data register only after a read (P2).
- Each stage of the complex multipliers has its own clock gate, and the
  kernel multiplier opens a stage only behind a valid operand (P3).
- Power on the sustained workload fell from 34.70 to 21.40 mW, against a
  goal of 29.0 mW that the sign-off configuration now holds. The Power
  section of the Implementation document breaks it down by group, unit and
  clock gate (``make power-table``).
- Die, core, macro positions, pins, M7 stripes and M9 straps are those of
  release 1.0, and the generated pin table is equal to release 1.0's. The
  LEF now obstructs every layer below M8 whole but for the M7 stripes, and
  release 1.0's abstract under the same rule gives the same file. The
  Liberty views, netlist, SPEF and GDS are those of the new layout (the
  Integration notes list the arcs that moved).
- Routed utilization is given once, with taps and end caps counted, by
  sign-off and the floorplan check alike.
- A model check shows that the register interface never changes a kernel
  command within 1.5 ns of the ``clk`` edge at which the core takes one, at
  the specified 4:1 clocks with late-settling synchronizers, so no mixed
  command is captured. The register interface's unit test now reaches the
  ERROR of a queued kernel access that meets a core reset or an enable.
- Mutant 98 of the new draw is proved invisible at the corner turn's ports;
  the other survivors keep their unit kills and proof.
- Sign-off figures are recorded by the command's own ``--record``
  (``make signoff SIGNOFF_ARGS=--record``).

Views
~~~~~

``make views`` writes the views into ``build/flow/views`` from the final
layout, building the flow first where it is out of date. The Integration
document tells how to use them.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - how it is built
   * - ``render_engine.gds``
     - layout
     - the final DEF streamed with the kit's cell layouts by ``flow/gds.py``
       (KLayout); the macros stay black boxes
   * - ``render_engine.lef``
     - abstract with the M7 stripes open
     - written by the layout tool from the final database
       (``flow/views.tcl``); ``flow/open_stripes.py`` obstructs every layer
       but the M8 and M9 mesh whole and opens the M7 stripes, and
       ``flow/check_abstract.py`` holds the result to the GDS's outline and
       pins
   * - ``render_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views
     - written by the layout tool, one corner a session, from the functional
       constraints without ``set_driving_cell`` (``flow/views.tcl``); the SS
       and FF views are compared with the routed timing on 16 arcs by
       ``flow/view_arcs.tcl`` and ``flow/compare_arcs.py``
   * - ``render_engine.v``, ``render_engine.pg.v``
     - netlist, without and with supplies
     - written from the final DEF by ``flow/view_netlist.tcl``, as sign-off
       exports it for its equivalence and LVS checks; ``make equiv-final``
       proves it equal to the RTL
   * - ``render_engine.spef``
     - parasitics
     - the final extraction; the kit has one set of extraction rules, so one
       SPEF serves every corner
   * - ``render_engine_func.sdc``, ``_shift.sdc``
     - constraints by mode
     - written by the layout tool from ``constraints/func.sdc`` and
       ``constraints/shift.sdc`` (``flow/views.tcl``)
   * - ``render_engine_arcs.txt``
     - Liberty arcs against the routed timing
     - ``flow/compare_arcs.py``, failing above 5 ps

Sign-off run
~~~~~~~~~~~~

The run of record ``release_1_1`` built this commit from a clean checkout
beside the locked limits and ended with ``SIGNOFF PASS``, 29 checks passed,
the lock and the power goal among them:

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.1
   * - tile period, output always ready
     - at most 11,520 cycles
     - 10,871
   * - setup slack at SS, TT and FF
     - no negative slack at 1.0 GHz and 250 MHz
     - +21.9, +175.4 and +240.4 ps (estimate where a path touches an SRAM)
   * - hold slack at SS, TT and FF
     - no negative slack, with 8 ps of uncertainty
     - +6.9, +8.1 and +4.9 ps (estimate where a path touches an SRAM)
   * - power, sustained workload at TT
     - at most 29.0 mW, the goal of this release
     - 21.4 mW (estimate, specified macro power)
   * - die
     - at most 35,700 um2, aspect at most 1.5
     - 35,693.6 um2, 191.592 x 186.300 um, 1.028
   * - cells
     - about 50,000 placed
     - 47,890 synthesized, 53,133 placed, 5,297 taps and end caps
   * - utilization
     - 52% at the start, at most 55%
     - 51.7% at the start, 57.6% routed
   * - SLVT share
     - at most 32%
     - 10.9%
   * - static IR drop
     - at most 3% per rail
     - 0.74% (estimate, assumed bumps and specified macro power)
   * - DRC, LVS, router markers
     - clean
     - 0, clean, 0
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 99.2% and 99.4%; 28 of 30 and 17 of 20

The project's floorplan check (11 of 11), the scan shift and reset
simulations, the equivalence of the hand-off netlist with the RTL, the Liberty
arc comparison (16 arcs within 5 ps) and the view checks on their bad inputs
passed. The figures matched those recorded in ``runs/signoff.csv`` (record, 19
of 19), and the layout and views were equal to the working-tree run's. The
test command passed on the same commit.

Open and assumed
~~~~~~~~~~~~~~~~

- Every item of release 1.0 below still stands, with hold slack now +4.9 ps
  at FF and the IR drop 0.74% on the same assumed bumps.
- The layout holds 1,329 hold buffers, against 284 in release 1.0, most in
  front of the SRAM wrappers' write-data registers, whose gated branches the
  tree clocks up to about 50 ps after their sources. They draw little power,
  because those words change only for a write.
- The Liberty views hold no power. The power figure for the processor's
  budget is in the Integration notes.
- Mutant 98's proof assumes ``test_mode`` low, and the proof of the kernel
  command capture works on a 0.5 ns grid with two phases of ``clk`` against
  ``hclk``.
- The FFTs' head and output registers and the twiddle multipliers still take
  every edge between tiles, since the pipeline's advance stays high.
- Each ring delay line's pointer has codes that no reset reaches, at which
  the RTL reads an x. The equivalence job therefore takes an x of the RTL as
  any value, and sign-off's own comparison of the netlist with the RTL rests
  on random cycles for 762 of its 47,024 points, the ring entries and head
  registers among them.

Release 1.0
-----------

Release 1.0 of the render engine is commit ``6a5c143``. It is the flat ASAP7
hard macro ``render_engine`` at two lanes and 1.0 GHz, on the frozen outline
of 191.592 x 186.300 um, with the RTL, reference model, testbench,
constraints by mode, layout flow, sign-off configuration, documents and run
records that built it. ``make signoff`` and ``make views`` from a clean
checkout of that commit, with an empty build folder and an empty ``HOME``,
rebuilt the block to GDS and every hand-off view and ended with
``SIGNOFF PASS`` (record ``release_1_0``).

Views
~~~~~

The views were built as for release 1.1 above, except that the LEF's
obstructions were those that the layout tool drew from the final database.

Sign-off run
~~~~~~~~~~~~

The run of record ``release_1_0`` built this commit from a clean checkout:

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.0
   * - tile period, output always ready
     - at most 11,520 cycles
     - 10,871
   * - setup slack at SS, TT and FF
     - no negative slack at 1.0 GHz and 250 MHz
     - +47.2, +195.2 and +251.7 ps (estimate where a path touches an SRAM)
   * - hold slack at SS, TT and FF
     - no negative slack, with 8 ps of uncertainty
     - +16.3, +8.8 and +4.0 ps (estimate where a path touches an SRAM)
   * - die
     - at most 35,700 um2, aspect at most 1.5
     - 35,693.6 um2, 191.592 x 186.300 um, 1.028
   * - cells
     - about 50,000 placed
     - 53,964 synthesized, 57,225 placed, 5,297 taps and end caps
   * - static IR drop
     - at most 3% per rail
     - 1.27% (estimate, assumed bumps and specified macro power)
   * - power, sustained workload at TT
     - 
     - 34.7 mW (estimate, specified macro power)
   * - DRC, LVS, router markers
     - clean
     - 0, clean, 0
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 99.2% and 99.4%; 27 of 30 and 18 of 20

``make signoff`` ended with ``SIGNOFF PASS``, 28 checks passed, with the lock
check not applicable in the clone because the locked limits were not beside
it. The project's floorplan check (11 of 11), the scan shift and reset
simulations, the equivalence of the hand-off netlist with the RTL, the Liberty
arc comparison (16 arcs within 5 ps) and the view checks on their bad inputs
passed. The record ``release_1_0`` has the report lines, and
``runs/signoff.csv`` the recorded figures, which the run matched (record, 19 of
19). The whole run took 31 minutes at 8 threads. The test command passed on
the same commit.

Open and assumed
~~~~~~~~~~~~~~~~

- The static IR drop rests on an assumed bump map: 16 um bumps on a 50 um
  grid for each rail, moved onto the block's M9 straps. The processor's bump
  data must replace it, and the block's share of the 3% is 1.5%.
- The SRAM macros have a typical timing view only, derated by 10% at every
  corner, and a specified power of 1.5 and 0.5 mW. Every timing figure of a
  path through a macro, the power and the IR drop are estimates.
- The worst hold slack is +4.0 ps at FF. The processor's flat timing may read
  a few ps worse.
- The stream handshakes fall with ``rst_n`` without a clock edge, so the
  rasterizer and the comparator must share that reset.
- Mutant survivors of the top-level bench: four are killed by unit tests, and
  mutant 100 is proved invisible at the ports with ideal two-edge
  synchronizers and ``hclk`` at most a third of ``clk``. At exactly 4:1 with a
  synchronizer that settles one edge late, the proof finds a difference
  between the RTL and the mutant, in which the RTL still stays within its
  specification.
- Two coverage branches are not reached: the core's own refusal of a kernel
  access, which backs up the ``hclk`` side, and the ERROR of a queued kernel
  access that meets a core reset or an enable.
- Three lanes are supported in the RTL, but not tested or laid out.
- The scan outputs are gated with ``scan_en``, so a tester must hold it high
  to read a chain. ``rst_n`` must stay high during a shift.
- The LEF's open M7 stripes were checked against the DEF and the GDS, with no
  route of a top level through them.
