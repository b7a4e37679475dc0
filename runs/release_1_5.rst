Release 1.5
===========

Release 1.5 is commit ``12ad15b``. It adds the read-only ID register at
0x000C to both blocks as a metal-only change on the spare cells of release
1.4. It was built from a clean clone of that commit beside the locked limits,
with an empty build folder and an empty ``HOME``, by ``make macro-libs`` and
``make eco-sources`` and then, for each level side by side, ``make signoff
SIGNOFF_ARGS="--record -j 4"`` and ``make views views-self-test
check-boundary id-arcs``, the derivative with ``TOP=render_engine_l3``. The
flow ran at 8 threads. ``make signoff`` rebuilt each level's release 1.3
database and the spare ECO's of release 1.4, showed both DEFs equal to their
releases', applied the patches, ran the ID ECO and signed off its layout.
Both sign-off runs ended with ``SIGNOFF PASS``, and the project's checks
passed for both::

    SIGNOFF PASS render_engine_id: 30 passed; not applicable: antenna, rebuilt, levels, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 380 (at most 400, and 380 as in build/spares/final.def)
    build/flow/final.def: OK
    build/spares/final.def: OK
    7 passed, 0 failed in 3 s
    53 pins and 40 nets changed, 0 rerouted only, wire added 285.690 um, listed in build/id/rerouted.txt
    3 passed, 0 failed in 9 s
    0 nets rerouted without a change of their pins
    pass: the change fits the spares within reach twice over and meets both bounds, see build/id/budget.txt
    pass: every path through the change meets setup 40.0 ps and hold 4.0 ps, and each tied-off pin carries none

    SIGNOFF PASS render_engine_l3_id: 30 passed; not applicable: antenna, rebuilt, levels, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 318 (at most 600, and 318 as in build/spares_l3/final.def)
    build/flow_l3/final.def: OK
    build/spares_l3/final.def: OK
    7 passed, 0 failed in 5 s
    60 pins and 44 nets changed, 3 rerouted only, wire added 292.104 um, listed in build/id_l3/rerouted.txt
    3 passed, 0 failed in 14 s
    3 nets rerouted without a change of their pins
    pass: the change fits the spares within reach twice over and meets both bounds, see build/id_l3/budget.txt
    pass: every path through the change meets setup 40.0 ps and hold 4.0 ps, and each tied-off pin carries none

The lines are, in order, sign-off's verdict, the floorplan check, the scan
shift and reset simulations of the ID netlist, the hold-cell count against
release 1.4's, the release 1.3 and 1.4 DEFs' SHA-256 (``make check-base``),
the spare check with the ID plan, the connection check, the timing of the
nets moved without a pin change, the paper budget and the routed ID paths
(``make id-paths``). Two equivalence proofs passed at each level as well, one
after the simulations and one after the hold-cell count: the hand-off netlist
against the patched RTL, and sign-off's equivalence reference against the
patched RTL (``make id-synth-equiv``). The checker's verdicts are in the Tools
document (Log excerpts). Against release 1.4's 29 checks each run
has 30: the faults check now runs, with three faults planted in the ID read
term, and each was caught by the patched bench.

The two-lane sign-off took 72 minutes and the derivative's 105, side by side
on 15 cores, from the start of the run. ``--record`` added 17 and 18 figures
to ``runs/signoff.csv``, so the record check of each run reads ``N/A``.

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
   * - ``build/spares/final.def``, equal to release 1.4's
     - ``c58f4ef8b34e5a5535d0ad28793222601962cf23adf6ad9e185ef5a70e6151ab``
   * - ``build/spares_l3/final.def``, equal to release 1.4's
     - ``61ab898145ce46047f98293f3b2ee9c80563b36aefb7548973b7215a230d3173``
   * - ``build/id/final.def``, two-lane hand-off
     - ``934ab0688288c2e9585cf49511eaf773e2ec3aa36ff2680d79cdde7bf7c2199c``
   * - ``build/id_l3/final.def``, three-lane hand-off
     - ``2318df62d73b29c959bf581a2ed58645599d398d868e198bd672fc19feaa33a8``

The release 1.3 and 1.4 checksums are kept in ``runs/release_1_3.sha256`` and
``runs/release_1_4.sha256``. The ID DEFs were the same in the working tree's
build of that commit, on which record ``id_eco`` and the pictures were made.

Figures
-------

Figures of sign-off's reports in this run, unless the row names another
source. Setup is at 1.0 GHz on ``clk`` in mode ``func``, hold with 8 ps of
uncertainty in both modes. Power is at TT over the bench's steady window,
with the macros at their specified power, so it and the energy per tile are
estimates, as is every slack of a path through a macro.

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine_id``
     - ``render_engine_l3_id``
   * - ID value
     - 0x0000_1502
     - 0x0000_1503
   * - placed cells, without taps, end caps and fill
     - 52,579
     - 74,743
   * - cell area, utilization
     - 9,882.8 um2, 57.57%
     - 14,170.0 um2, 58.07%
   * - setup at SS, TT and FF (ps)
     - +56.1, +192.2, +251.3
     - +49.6, +170.0, +229.9
   * - setup at SS in mode ``shift`` (ps)
     - +84.6
     - +60.7
   * - hold at SS, TT and FF (ps)
     - +13.6, +9.6, +4.4
     - +17.3, +11.5, +5.4
   * - ID paths from the bus ports, setup at SS and hold at FF, on sign-off's
       extraction (``make id-paths``)
     - +1,390.1, +48.8 ps
     - +1,369.9, +57.1 ps
   * - any path through the change, setup and hold
     - +592.9, +48.8 ps
     - +576.8, +57.1 ps
   * - power over the steady window
     - 23.693 mW
     - 30.841 mW, 268.2 nJ a tile
   * - leakage
     - 162.6 uW
     - 245.5 uW
   * - hold cells
     - 380
     - 318
   * - static IR drop, worst rail
     - 0.75%
     - 0.70%
   * - wire length, vias
     - 395,559 um, 551,779
     - 578,937 um, 775,972
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 40
     - 0, 0, 0, 0; 47
   * - coverage of lines and branches
     - 99.2%, 99.4%
     - 99.2%, 99.2%
   * - mutants killed, all and control
     - 93.3% and 85.0%
     - 90.0% and 75.0%
   * - faults in the ID read term caught
     - 3 of 3
     - 3 of 3

Against release 1.4, every timing, power and area figure is the same to the
reported digits: the two-lane power moved from 23.6926 to 23.6928 mW in
``runs/signoff.csv``. The frozen check's rerouted nets are the changed nets,
and at three lanes also the three nets whose pin access the router moved.
The goals of both configurations passed: setup at SS at least +40 ps, hold at
least +4 ps, 23.72 mW at most at two lanes and 283.3 nJ a tile at most at
three, the tile period, the aspect ratio and the die areas.

Views
-----

The views of both levels were built with exit code 0, and their checks failed
on each of their bad inputs as they must at both levels. ``make
check-boundary`` compared each level's abstract and DEF with release 1.4's
and found no difference, and ``make id-arcs`` gave the bus interface's
largest arc moves against release 1.4's views::

    abstract_swapped_pins: fails as it must
    liberty_wrong_corner: fails as it must
    PASS boundary: 0 differences
    largest change 124.56 on ahb_addr[11] fall_constraint; largest pin capacitance change 0.1329 on ahb_addr[11]
    largest change 87.63 on ahb_addr[11] rise_constraint; largest pin capacitance change 0.1329 on ahb_addr[11]
    largest change 62.55 on ahb_addr[11] fall_constraint; largest pin capacitance change 0.1329 on ahb_addr[11]

    PASS boundary: 0 differences
    largest change 131.92 on ahb_addr[4] fall_constraint; largest pin capacitance change 0.0029 on ahb_addr[8]
    largest change 91.01 on ahb_addr[4] rise_constraint; largest pin capacitance change 0.0029 on ahb_addr[8]
    largest change 68.23 on ahb_addr[4] rise_constraint; largest pin capacitance change 0.0029 on ahb_addr[7]

The three lines of each level are SS, TT and FF: the setup constraint of an
address bit, which now also passes the ID decode. The Liberty views' 16 arcs
agree with the routed layout within 5 ps at each level. The views finished
2 minutes after the two-lane sign-off and 3 minutes after the derivative's.

What was checked beside sign-off
--------------------------------

The patch checks, the patched benches in the four-state simulator, and the
spare, connection and boundary checks' small cases and bad inputs run in the
test command, which CI runs on every landing. The test command (``.ci/run``)
passed on commit ``ad6939e``, which has every input of the test command that
the release commit has, in another clean clone with an empty ``HOME``, 21
steps of 21 in 687 s with the machine to itself::

    === common: 7 passed, 0 failed
    === render_engine-function: 3 passed, 0 failed
    === render_engine-layout: 4 passed, 0 failed
    === render_engine_l3-function: 3 passed, 0 failed
    === render_engine_l3-layout: 4 passed, 0 failed
    21 passed, 0 failed

It passed again on commit ``557348d``, which adds the release's records and
documents, 21 steps of 21 in 710 s.

What was not checked
--------------------

- The processor's bump map, so both IR drops rest on the assumed bumps.
- Flat timing of either block inside the processor's top level.
- Glitch power and the macros' real power.
- A metal revision step on a layout: it was simulated on netlist copies only
  (Design review, ID register change).
