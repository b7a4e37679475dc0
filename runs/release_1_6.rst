Release 1.6
===========

Release 1.6 is commit ``38f9a1b``. It adds the 1.1 GHz speed grade
``render_engine_1100`` and keeps the 1.0 GHz blocks of release 1.5. The run
was built from a clean clone of commit ``64a0960`` beside the locked limits,
with an empty build folder and an empty ``HOME``, by ``make macro-libs``,
``make eco-sources`` and ``make TOP=render_engine_1100 grade-sources``, and
then, for the three levels side by side, ``make signoff SIGNOFF_ARGS="--record
-j 4"`` and the views: ``make views views-self-test check-boundary id-arcs``
for ``render_engine`` and ``TOP=render_engine_l3``, and ``make
TOP=render_engine_1100 RECORD=release_1_6 views views-self-test
integration-tables unit-picture pictures grade-revision-step``. The 1.0 GHz
flows ran at 8 threads and the grade's at its pinned 4.

The three sign-off runs ended with ``SIGNOFF PASS``, and the project's checks
passed for each. The two-lane and grade lines::

    SIGNOFF PASS render_engine_id: 30 passed; not applicable: antenna, rebuilt, levels, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 380 (at most 400, and 380 as in build/spares/final.def)
    build/flow/final.def: OK
    build/spares/final.def: OK
    7 passed, 0 failed in 6 s
    53 pins and 40 nets changed, 0 rerouted only, wire added 285.690 um, listed in build/id/rerouted.txt
    3 passed, 0 failed in 17 s
    0 nets rerouted without a change of their pins
    pass: the change fits the spares within reach twice over and meets both bounds, see build/id/budget.txt
    pass: every path through the change meets setup 40.0 ps and hold 4.0 ps, and each tied-off pin carries none

    SIGNOFF PASS render_engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 355 (at most 400)
    6 passed, 0 failed in 4 s

    SIGNOFF PASS render_engine_l3_id: 30 passed; not applicable: antenna, rebuilt, levels, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 318 (at most 600, and 318 as in build/spares_l3/final.def)
    build/flow_l3/final.def: OK
    build/spares_l3/final.def: OK
    60 pins and 44 nets changed, 3 rerouted only, wire added 292.104 um, listed in build/id_l3/rerouted.txt
    3 nets rerouted without a change of their pins
    pass: the change fits the spares within reach twice over and meets both bounds, see build/id_l3/budget.txt
    pass: every path through the change meets setup 40.0 ps and hold 4.0 ps, and each tied-off pin carries none

The 1.0 GHz blocks' lines are those of release 1.5, the ID budget now with the
revision AO22s and their equivalent forms counted. The sign-off runs took
about 100 minutes for the two-lane block, 107 for the grade and 147 for the
derivative, side by side on 15 cores from the start of the run.

For the grade the lines are sign-off's verdict, the floorplan check (SLVT
21.4%, eight chains), the scan shift and reset simulations of the hand-off
netlist, the hold-cell count and the spare check. The equivalence of the
grade's hand-off netlist with its RTL, with x kept, passed between the
simulations and the count. The grade has 29 checks where the ID
configurations have 30, since it freezes nothing; its faults check caught the
three faults planted in its changes.

Views and the grade's own checks
--------------------------------

The views of the 1.0 GHz blocks were built with exit code 0, their self-tests
failed on each bad input as they must, ``make check-boundary`` found no
difference against release 1.4, and ``make id-arcs`` gave release 1.5's moves.

The grade's views step stopped at the self-test: the abstract check of the
swapped-pin copy was given the level's name, which is not the grade's macro
name (``render_engine``), so it failed for the wrong reason. Commit
``aeede35`` names the module there, and the grade's views, self-test,
integration tables and pictures were run again at that commit in the same
clone and build folder: exit code 0, both bad inputs failing as they must::

    abstract_swapped_pins: fails as it must
    liberty_wrong_corner: fails as it must

``make TOP=render_engine_1100 check-boundary`` then found no difference
between the grade's abstract and DEF and release 1.5's two-lane block's::

    PASS boundary: 0 differences

and ``make TOP=render_engine_1100 grade-arcs`` failed twice, on Liberty tables
of other sizes (the grade's ``tile_in_ready`` arcs index other slews) and on
the clock ports' arcs with no related pin. Commits ``ba75a1c`` and ``38f9a1b``
compare such tables at their extremes and sort such arcs, with a test of the
first, and the comparison ran at ``38f9a1b`` with exit code 0. Its largest
moves, SS, TT and FF, per port group::

    tile_in_*   -266.26, -177.75, -133.40 ps on tile_in_ready rise_transition, at the largest load
    image_out_* -313.60, -213.95, -182.46 ps on image_out_data[8] cell_rise and image_out_valid
    ahb_*       -259.07, -168.94, -122.54 ps on ahb_rdata[22] rise_transition
    others      -150.18, -102.36,  -77.31 ps on hresetn fall_constraint

The Integration notes give the arcs at the specified loads.

The grade's revision step (``make grade-revision-step``) moved the one reader
pin of bit 0, ``_055524_/A``, from its tie-low net to the tie-high net, 21.0 um
away, on a copy of the hand-off netlist. At gate level the hand-off netlist
read 0x0001_1602 and passed in 492 s, the copy read 0x0001_1612 and passed
with revision 1 expected in 364 s, and failed as it must with revision 0
expected in 269 s (record ``grade_revision_step``).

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
   * - ``build/flow_1100/final.def``, grade, routed before spares
     - ``f8c4813cf55023cd2743446cf329f0773f24a61117199693b7975450726959a4``
   * - ``build/spares_1100/final.def``, grade hand-off
     - ``1be3327716f9db6be4170c71323c4baa398b8ccf422cb720c5d0be3d7b427a94``

The release 1.3 and 1.4 DEFs equal those releases' (``make check-base``), and
the ID DEFs release 1.5's. The grade's DEFs equal those of layout
``grade_ties`` (record ``grade_first_layout``), made in the work tree from the
same sources.

Figures
-------

Sign-off's figures of this run. The grade is timed at 0.909 ns on ``clk``;
power is at TT over the steady window with the macros at their power taken to
1.1 GHz, so power, energy and every slack through a macro are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine_1100``
     - ``render_engine_id``
     - ``render_engine_l3_id``
   * - setup at SS, TT and FF (ps)
     - +64.3, +179.0, +220.5
     - +56.1, +192.2, +251.3
     - +49.6, +170.0, +229.9
   * - setup at SS in mode ``shift`` (ps)
     - +226.7
     - +84.6
     - +60.7
   * - hold at SS, TT and FF (ps)
     - +11.7, +7.6, +4.2
     - +13.6, +9.6, +4.4
     - +17.3, +11.5, +5.4
   * - power over the steady window
     - 27.29 mW, 269.6 nJ a tile
     - 23.69 mW
     - 30.84 mW, 268.2 nJ a tile
   * - tile period
     - 10,871 cycles
     - 10,871 cycles
     - 8,697 cycles
   * - hold cells
     - 355
     - 380
     - 318
   * - placed cells, synthesized cells
     - 53,651, 48,359
     - 52,579, 47,789
     - 74,743, 68,208
   * - utilization, SLVT share
     - 58.4%, 21.4%
     - 57.6%, 13.2%
     - 58.1%, 13.6%
   * - mean ``clk`` arrival at SS (sign-off)
     - 256 ps
     - 260 ps
     - 309 ps
   * - static IR drop, worst rail
     - 0.85% (5.93 mV)
     - 0.75%
     - 0.70%
   * - wire length, vias
     - 416,071 um, 571,432
     - 395,559 um, 551,779
     - 578,937 um, 775,972
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - coverage of lines and branches
     - 98.9%, 99.2%
     - 99.2%, 99.4%
     - 99.2%, 99.2%
   * - mutants killed, all and control
     - 93.3% and 85.0%
     - 93.3% and 85.0%
     - 90.0% and 75.0%
   * - faults caught
     - 3 of 3
     - 3 of 3
     - 3 of 3

The goals of the grade's configuration passed: setup at SS at least +20 ps,
hold at least +4 ps, energy per tile at most 283.3 nJ, the tile period, the
aspect ratio and the die area. ``--record`` added the grade's figures to
``runs/signoff.csv`` and renewed the others'.

Test command
------------

The test command (``.ci/run``) passed on commit ``861dc33``, which has every
input of the test command that the release commit has, in a clean clone with
an empty ``HOME``: 27 steps of 27 in 874 s, while the release run finished
beside it. The grade's streams (its patches, output stage test and
four-state bench, and its flow through global placement with the floorplan
check and the early sign-off) ran side by side with the others'. An earlier
run, on ``2711542``, passed 27 of 27 in 1,168 s beside a sign-off.
