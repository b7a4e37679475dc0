Release 1.7
===========

Release 1.7 is commit ``8dbeee8``. It adds the compact block
``render_engine_compact`` and keeps the 1.0 GHz blocks of release 1.5 and the
speed grade of release 1.6. The run was built from a clean clone of that
commit beside the locked limits, with an empty build folder and an empty
``HOME``, by ``make macro-libs``, ``make eco-sources``, ``make
TOP=render_engine_1100 grade-sources`` and ``make TOP=render_engine_compact
compact-sources``, and then, for the four levels side by side, the hand-off
layout (``make TOP=... build/<layout>/final.gds``), ``make signoff
SIGNOFF_ARGS="--record -j 4"`` and the views: ``make views views-self-test
id-arcs`` for ``render_engine`` and ``TOP=render_engine_l3``, ``make
TOP=render_engine_1100 views views-self-test``, and ``make
TOP=render_engine_compact RECORD=release_1_7 views views-self-test
integration-tables unit-picture pictures ir-accumulator``. The boundary checks
(``make check-boundary`` at each level) and the arc comparisons of the grade
and the compact block (``grade-arcs``, ``compact-arcs``) ran after all views
were written, since they read the two-lane block's. The 1.0 GHz flows ran at
8 threads and the grade's and the compact block's at their pinned 4.

The four layouts took 6 to 10 minutes. No more than three sign-off runs were
let run at once: in an earlier attempt at this run, with four side by side in
the machine's 47 GB, the grade's sign-off was killed for want of memory, and
that attempt ended with a change of machine before it was recorded. The
three-lane block's sign-off waited until the compact block's sign-off command
had ended. The
sign-off runs took about 105 minutes for the two-lane block, 104 for the
compact block, 112 for the grade and 148 for the derivative.

Verdicts
--------

The grade and the 1.0 GHz blocks ended with ``SIGNOFF PASS`` and the
project's checks passed for each. The compact block ended with ``SIGNOFF
OPEN``: every check passed but one goal, its power, which ``tb/pending``
lists, and its project checks passed. The make target's exit code was 0 for
all four::

    SIGNOFF OPEN render_engine_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
        fail power_mw: 23.788 (at most 23.72) [open: 23.788 mW against 23.72 mW (0.29% over), ...]
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 362 (at most 400)
    6 passed, 0 failed in 6 s

    SIGNOFF PASS render_engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 355 (at most 400)
    6 passed, 0 failed in 4 s

    SIGNOFF PASS render_engine_id: 30 passed; not applicable: antenna, rebuilt, levels, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 380 (at most 400, and 380 as in build/spares/final.def)
    build/flow/final.def: OK
    build/spares/final.def: OK
    7 passed, 0 failed in 6 s
    53 pins and 40 nets changed, 0 rerouted only, wire added 285.690 um, listed in build/id/rerouted.txt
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
    7 passed, 0 failed in 9 s
    60 pins and 44 nets changed, 3 rerouted only, wire added 292.104 um, listed in build/id_l3/rerouted.txt
    3 nets rerouted without a change of their pins
    pass: the change fits the spares within reach twice over and meets both bounds, see build/id_l3/budget.txt
    pass: every path through the change meets setup 40.0 ps and hold 4.0 ps, and each tied-off pin carries none

The lines of the 1.0 GHz blocks and the grade are those of release 1.6.

For the compact block the lines are sign-off's verdict and its one open goal,
the floorplan check (outline 159.732 x 186.300 um, 69.6% placed against the
ceiling of 72%, 13 stripes, SLVT 15.4%, eight chains), the scan shift and
reset simulations of the hand-off netlist, the hold-cell count and the spare
check (882 spares in 42 modules on the 24 um grid, the farthest logic cell
28.3 um from a module). The equivalence of its hand-off netlist with the
compact RTL, with x kept, passed between the simulations and the count. Its
faults check caught the three faults planted in its changes.

Views and boundary
------------------

The views of all four levels were built with exit code 0, and each self-test
failed on both bad inputs as it must::

    abstract_swapped_pins: fails as it must
    liberty_wrong_corner: fails as it must

``make check-boundary`` found no difference between the abstract and DEF of
the two-lane block, the derivative and the grade and release 1.3's (the
grade's against release 1.5's two-lane block)::

    PASS boundary: 0 differences

and, for the compact block, compared its 244 signal pins edge by edge with
release 1.5's DEF::

    south group of 112 pins moved by -20.544 um, now 39.804 to 108.684 um
    compared 244 pins: 66 east, 112 south, 66 west
    PASS edge pins: west pins in place, east pins at their y and edge distance, south group in order and pitch

``make id-arcs`` gave release 1.5's moves at both 1.0 GHz levels (largest
124.56 and 131.92 ps at SS on ``ahb_addr``), and ``make TOP=render_engine_1100
grade-arcs`` release 1.6's (largest -266.26 ps at SS on ``tile_in_ready``).
``make TOP=render_engine_compact compact-arcs`` compared the compact block's
Liberty views with the two-lane block's of this run at every port group; its
largest moves, SS, TT and FF::

    tile_in_*   -109.44, -76.61, -73.26 ps on tile_in_data[0] fall_constraint (FF: tile_in_ready fall_transition)
    image_out_* +172.96, -133.31, -164.27 ps on image_out_valid cell_rise and fall_transition
    ahb_*       -121.08, -87.04, -65.05 ps on ahb_addr[4] and ahb_addr[5] fall_constraint
    others      -226.26, -161.28, -121.62 ps on hresetn fall_constraint

The Integration notes give the arcs at the specified loads. The compact
block's generated tables (``doc/layout_figures_compact.rst``,
``doc/pins_compact.rst``) and pictures (``doc/layout_compact.png``,
``doc/units_compact.png``, ``doc/congestion_compact.png``) came out of this
run byte-equal to the committed ones.

Hand-off layouts
----------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/flow/final.def``, released flow, two lanes, equal to release 1.3's
     - ``8f5caed495aa044c8851ca73d24cc7166551f8e544a7d5d329b811b7383df7ea``
   * - ``build/flow_l3/final.def``, released flow, three lanes, equal to release 1.3's
     - ``95676562202572bf7bdbd811198d1dcca3e9a58ba6fdfed54e989741aa09b2b8``
   * - ``build/spares/final.def``, spare ECO, two lanes, equal to release 1.4's
     - ``c58f4ef8b34e5a5535d0ad28793222601962cf23adf6ad9e185ef5a70e6151ab``
   * - ``build/spares_l3/final.def``, spare ECO, three lanes, equal to release 1.4's
     - ``61ab898145ce46047f98293f3b2ee9c80563b36aefb7548973b7215a230d3173``
   * - ``build/id/final.def``, two-lane hand-off, equal to release 1.5's
     - ``934ab0688288c2e9585cf49511eaf773e2ec3aa36ff2680d79cdde7bf7c2199c``
   * - ``build/id_l3/final.def``, three-lane hand-off, equal to release 1.5's
     - ``2318df62d73b29c959bf581a2ed58645599d398d868e198bd672fc19feaa33a8``
   * - ``build/flow_1100/final.def``, grade, routed before spares, equal to release 1.6's
     - ``f8c4813cf55023cd2743446cf329f0773f24a61117199693b7975450726959a4``
   * - ``build/spares_1100/final.def``, grade hand-off, equal to release 1.6's
     - ``1be3327716f9db6be4170c71323c4baa398b8ccf422cb720c5d0be3d7b427a94``
   * - ``build/flow_compact/final.def``, compact block, routed before spares
     - ``78ab1b1c8d22e306b5a78b8d10e31b906bed8ff962df21feb6e0b7262a43a6e2``
   * - ``build/spares_compact/final.def``, compact block hand-off
     - ``be55768819481b65a3054ab9b339e2e6d96b40f7a6fe3bafaa57e2a334b64868``

Every DEF of releases 1.3 to 1.6 equals that release's
(``runs/release_1_6.sha256``). The compact DEFs are new in this release. Their
sign-off figures equal those of the kept layout in record
``compact_first_layout`` (setup +64.3 ps, hold +4.2 ps, 23.788 mW, 362 hold
cells), made in the work tree from the same sources; that record holds no
checksum of its DEF. ``runs/release_1_7.sha256`` holds the list as the run wrote it.

Figures
-------

Sign-off's figures of this run. Power is at TT over the steady window with the
macros at their specified power (the grade's taken to 1.1 GHz), so power,
energy and every slack through a macro are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine_compact``
     - ``render_engine_1100``
     - ``render_engine_id``
     - ``render_engine_l3_id``
   * - setup at SS, TT and FF (ps)
     - +64.3, +239.6, +295.9
     - +64.3, +179.0, +220.5
     - +56.1, +192.2, +251.3
     - +49.6, +170.0, +229.9
   * - setup at SS in mode ``shift`` (ps)
     - +240.5
     - +226.7
     - +84.6
     - +60.7
   * - hold at SS, TT and FF (ps)
     - +13.3, +10.5, +4.2
     - +11.7, +7.6, +4.2
     - +13.6, +9.6, +4.4
     - +17.3, +11.5, +5.4
   * - power over the steady window
     - 23.79 mW, 258.6 nJ a tile; goal 23.72 mW, open
     - 27.29 mW, 269.6 nJ a tile
     - 23.69 mW
     - 30.84 mW, 268.2 nJ a tile
   * - tile period
     - 10,871 cycles
     - 10,871 cycles
     - 10,871 cycles
     - 8,697 cycles
   * - hold cells
     - 362
     - 355
     - 380
     - 318
   * - placed cells, synthesized cells
     - 52,494, 47,906
     - 53,651, 48,359
     - 52,579, 47,789
     - 74,743, 68,208
   * - die, utilization, SLVT share
     - 29,758.1 um2, 69.6%, 15.4%
     - 35,693.6 um2, 58.4%, 21.4%
     - 35,693.6 um2, 57.6%, 13.2%
     - 48,108.4 um2, 58.1%, 13.6%
   * - mean ``clk`` arrival at SS (sign-off)
     - 286 ps
     - 256 ps
     - 260 ps
     - 309 ps
   * - static IR drop, worst rail
     - 0.82% (5.77 mV); goal 1.5%
     - 0.85% (5.93 mV)
     - 0.75% (5.25 mV)
     - 0.70% (4.87 mV)
   * - wire length, vias
     - 387,392 um, 555,406
     - 416,071 um, 571,432
     - 395,559 um, 551,779
     - 578,937 um, 775,972
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - coverage of lines and branches
     - 99.17%, 99.41%
     - 98.91%, 99.15%
     - 99.17%, 99.41%
     - 99.20%, 99.15%
   * - mutants killed, all and control
     - 90.0% and 75.0%
     - 93.3% and 85.0%
     - 93.3% and 85.0%
     - 90.0% and 75.0%
   * - faults caught
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3

The compact block's goals other than power passed: setup at SS at least
+40 ps, hold at least +4 ps, static IR drop at most 1.5%, the die height of
186.300 um and the die area of at most 30,340 um², the tile period and the
aspect ratio. Its mean ``clk`` arrival here is sign-off's over every clock
pin; the Integration notes give the flow's figure at the register pins
(268 ps at SS). ``make TOP=render_engine_compact ir-accumulator`` gave 0.77%
on VDD and 0.50% on VSS within 10 um of the accumulator. ``--record`` added
the compact block's figures to ``runs/signoff.csv`` and renewed the others'.

Gate-level ID read
------------------

``make compact-netlist-id`` (commit ``c2ad73d``) ran on this run's hand-off
netlist of the compact block: it read 0x0010_1702 with every field checked,
and a copy with revision bit 0 moved to the tie-high net read 0x0010_1712 and
failed where revision 0 was expected (Verification, Compact block)::

    pass hand-off, revision 0: passed in 681 s
    pass step, revision 1: passed in 660 s
    pass step, revision 0: failed as expected in 455 s

Test command
------------

The test command (``.ci/run``) passed on commit ``8a67748``, which has every
input of the test command that the later commits have, in a clean clone with
an empty ``HOME``: 35 steps of 35 in 1,544 s, while the derivative's sign-off
ran beside it. The compact block's streams (its patches, its bench in the
four-state simulator, the edge pin, IR region and area cases, the proof of its
draw's survivor 104, and its flow through global placement with the floorplan
check and the early sign-off) ran side by side with the others', and the unit
kills of its draw's survivors ran in the common stream.

On commit ``03893d3``, which adds this record, the test command passed again
alone on the machine, in a clean clone with an empty ``HOME``: 35 steps of 35
in 1,121 s.
