Release 1.4
===========

Release 1.4 is commit ``a8fe300``. It lays spare modules into the released
layouts of both blocks by an ECO and keeps everything that was signed off in
release 1.3. It was built from a clean clone of that commit beside the locked
limits, with an empty build folder and an empty ``HOME``, by ``make
macro-libs`` and then, for each level side by side, ``make signoff
SIGNOFF_ARGS="--record -j 4"`` and ``make views views-self-test
check-boundary``, the derivative with ``TOP=render_engine_l3``. The flow ran
at 8 threads. ``make signoff`` rebuilt each level's released database, showed
it equal to release 1.3's, ran the spare ECO on it and signed off the ECO's
layout. Both sign-off runs ended with ``SIGNOFF PASS``, and the project's
checks passed for both::

    SIGNOFF PASS render_engine_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 380 (at most 400)
    build/flow/final.def: OK
    6 passed, 0 failed in 6 s

    SIGNOFF PASS render_engine_l3_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 318 (at most 600)
    build/flow_l3/final.def: OK
    6 passed, 0 failed in 8 s

The lines are, in order, sign-off's verdict, the floorplan check, the scan
shift and reset simulations of the ECO's netlist, the hold-cell count, the
released DEF's SHA-256 against release 1.3's (``make check-base``) and the
spare check (``make check-spares``). Between the simulations and the hold-cell
count, the equivalence of the hand-off netlist with the RTL, with its x kept,
was proved at both levels (Tools document, Log excerpts). The frozen check, which compares the
ECO's layout with the released DEF, now runs and passes, so each run has 29
checks where release 1.3 had 28.

The two-lane sign-off took 82 minutes and the derivative's 118, side by side
on 15 cores. ``--record`` added 18 figures for each configuration to
``runs/signoff.csv``, so the record check of each run reads ``N/A``. The
views of both levels were built with exit code 0, the view checks failed on
each of their bad inputs as they must at both levels (in release 1.3 the
derivative's ran only on a copy of its build), and ``make check-boundary``
found no difference at either level::

    abstract_swapped_pins: fails as it must
    liberty_wrong_corner: fails as it must
    2 passed, 0 failed
    pass abstract outline: 3 header lines
    pass abstract pins and supply straps: 246 pins, 2 supply pins, shapes equal
    pass die area: DIEAREA ( 0 0 ) ( 221616 217080 ) ;
    pass pins and pin order: 1000 lines equal
    pass supply grid: 250992 shape lines equal
    PASS boundary: 0 differences

Released bases and hand-off layouts
-----------------------------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/flow/final.def``, equal to release 1.3's
     - ``8f5caed495aa044c8851ca73d24cc7166551f8e544a7d5d329b811b7383df7ea``
   * - ``build/flow_l3/final.def``, equal to release 1.3's
     - ``95676562202572bf7bdbd811198d1dcca3e9a58ba6fdfed54e989741aa09b2b8``
   * - ``build/spares/final.def``, two-lane hand-off
     - ``c58f4ef8b34e5a5535d0ad28793222601962cf23adf6ad9e185ef5a70e6151ab``
   * - ``build/spares_l3/final.def``, three-lane hand-off
     - ``61ab898145ce46047f98293f3b2ee9c80563b36aefb7548973b7215a230d3173``

The released DEFs' checksums are kept in ``runs/release_1_3.sha256``. The
spare ECO's DEFs were the same in the working tree's build of that commit.

Figures
-------

Figures of sign-off's reports in this run, unless the row names another
source. Setup is at 1.0 GHz on ``clk`` in mode ``func``, hold with 8 ps of
uncertainty in both modes. Power is at TT over the bench's steady window,
with the macros at their specified power, so it and the energy per tile are
estimates, as is every slack of a path through a macro. Record
``spare_eco`` sets each figure beside release 1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine_spares``
     - ``render_engine_l3_spares``
   * - spare cells and modules
     - 861 in 41
     - 1,134 in 54
   * - placed cells, without taps, end caps and fill
     - 52,579
     - 74,743
   * - cell area, utilization
     - 9,882.8 um2, 57.57%
     - 14,170.0 um2, 58.07%
   * - die
     - 191.592 x 186.300 um, 35,693.6 um2
     - 221.616 x 217.080 um, 48,108.4 um2
   * - setup at SS, TT and FF (ps)
     - +56.1, +192.2, +251.3
     - +49.6, +170.0, +229.9
   * - setup at SS in mode ``shift`` (ps)
     - +84.6
     - +60.8
   * - hold at SS, TT and FF (ps)
     - +13.6, +9.6, +4.4
     - +17.3, +11.5, +5.4
   * - power over the steady window
     - 23.693 mW, 257.6 nJ a tile
     - 30.841 mW, 268.2 nJ a tile
   * - leakage, of it the spares
     - 162.6 uW, 1.15 uW
     - 245.5 uW, 1.51 uW
   * - hold cells
     - 380
     - 318
   * - SLVT share (floorplan check)
     - 13.2%, 6,945 of 52,579 cells
     - 13.6%, 10,185 of 74,743 cells
   * - static IR drop, worst rail
     - 0.75%
     - 0.70%
   * - wire length, vias
     - 395,273 um, 551,618
     - 578,645 um, 775,808
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 861, 0, 0, 0; 99
     - 1,134, 0, 0, 0; 133
   * - coverage of lines and branches
     - 99.2%, 99.4%
     - 99.2%, 99.2%
   * - mutants killed, all and control
     - 93.3% and 85.0%
     - 90.0% and 75.0%
   * - Liberty arcs against the routed layout, and against release 1.3's table
     - 16 within 5 ps; moved by 0.01 ps at most
     - 16 within 5 ps; moved by 0.24 ps at most

The goals of both configurations passed: setup at SS at least +40 ps, hold at
least +4 ps, 23.72 mW at most at two lanes and 283.3 nJ a tile at most at
three, the tile period, the aspect ratio and the die areas of at most 35,700
and 48,110 um2.

What was checked beside sign-off
--------------------------------

The spare check's pytest cases and bad inputs, and the boundary comparison's,
run in the test command (``make ci-spares``), which CI runs on every landing.
The test command (``.ci/run``) passed on commit ``ff0b81c``, which adds the
spare ECO's record and power tables, in another clean clone with an empty
``HOME``, 18 steps of 18 in 798 s with the machine to itself::

    === common: 6 passed, 0 failed
    === render_engine-function: 2 passed, 0 failed
    === render_engine-layout: 4 passed, 0 failed
    === render_engine_l3-function: 2 passed, 0 failed
    === render_engine_l3-layout: 4 passed, 0 failed
    18 passed, 0 failed

It passed again on commit ``38f5a3d``, which adds the release documents, 18
steps of 18 in 812 s.

In the release run ``make rerouted-nets`` read the derivative's rerouted
clock leaf ``clknet_leaf_5_hclk`` as untimed. The report now gives a clock
net's arrival at its loads, and on the working tree's build, whose spare DEFs
equal the release's, it moved by 0.1 ps (record ``spare_eco``).
The paper mapping of the ID register (record ``id_register_map``) ran on the
working tree's build of this commit, whose spare DEFs equal the release's.

What was not checked
--------------------

- The processor's bump map, so both IR drops rest on the assumed bumps.
- Flat timing of either block inside the processor's top level.
- Glitch power and the macros' real power.
- The ID register itself, which belongs to release 1.5: its change was only
  mapped on paper.
