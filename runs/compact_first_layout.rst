Compact block first layouts (compact_first_layout)
=================================================

The compact block was laid out from its own synthesis (47,914 cells, 15,332
registers, 17,039 um² with the macros) in the floorplan that the trial set
(record ``compact_trial``), with ``make TOP=render_engine_compact``. Each
clock tree was judged at global route, and on the tree before routing by
``make tree-power``: the sustained run's tiles 2 to 5 on the tree's netlist in
the four-state simulator, and the power at TT on the placement's wire
estimates, without the macros. The same measure on release 1.3's two-lane tree
(``make tree-power`` in ``build/flow``) is the reference, since that layout is
the one whose sign-off power, 23.69 mW, stands 0.03 mW under the budget.

The trees
---------

.. list-table::
   :header-rows: 1

   * - tree
     - settings
     - latency, skew (ps)
     - BUFx12f / BUFx8 / BUFx4f
     - logic power, clock group (mW)
     - hold cells at the tree, by global route
   * - two-lane, release 1.3
     - 30 ps bound, every buffer, SRAM gates two levels up
     - 252 to 273, 21.5
     - 198 / 680 / 6
     - 14.31, 4.97
     - 194, 321
   * - first compact tree
     - as the two-lane block (release 1.2's gate placement and bound)
     - 250 to 281, 30.7
     - 238 / 677 / 45
     - 14.91, 5.46
     - 161, 516
   * - second
     - bound 20 ps
     - 282 to 296, 13.9
     - 304 / 715 / 16
     - 15.48, 6.07
     - 58, 140
   * - third
     - bound 30 ps, BUFx4f and BUFx8 only
     - 274 to 300, 25.7
     - 105 / 757 / 81
     - 14.33, 4.97
     - not routed
   * - fourth
     - bound 20 ps, BUFx4f and BUFx8 only
     - 301 to 316, 14.3
     - 104 / 844 / 131
     - 14.98, 5.60
     - 360, not routed
   * - fifth
     - as the third, root buffers BUFx8
     - 313 to 332, 19.4
     - 0 / 1,556 / 39
     - 14.15, 4.81
     - 253, 510
   * - sixth, kept
     - as the third, SRAM gates 40 ps ahead at FF, tile input's beat gate 12 ps
       ahead
     - 274 to 300, 25.7
     - 105 / 757 / 81
     - 14.28, 4.99
     - 93, 296

On the first tree (C6 of the Design review), with release 1.2's gate
placement and skew bound carried over, the logic drew 0.60 mW more than the
two-lane tree on the same measure, all of it in the clock group, and the hold
repairs took 516 cells by global route, over the budget of 400 before any
routed repair. The tree had spent the whole 30 ps bound, where the two-lane
tree had used 21.5 ps, and most hold cells stood between the corner turns'
read registers and their transpose words, whose gates were clocked 36 ps apart
at FF.

Bounding the skew at 20 ps cut the hold cells to 140 by global route (164 in
the routed layout) but grew the tree to 304 BUFx12f. Its sign-off
(``signoff run signoff/render_engine_compact.toml``, on the routed spare
layout) failed two goals and passed every other check::

    fail power_mw: 24.893 (at most 23.72)
    fail hold_slack_ns: 0.00371 (at least 0.004)

Sign-off's power by cell put 304 BUFx12f at 2.64 mW, 8.7 uW each, and 715
BUFx8 at 2.62 mW, 3.7 uW each: the clock group drew 5.90 mW against 4.79 mW in
the two-lane block, and the rest matched it within 0.1 mW. The tree measure
had foretold 24.86 mW for it, so it ranks trees within a few hundredths of a
milliwatt of sign-off.

Without BUFx12f in the builder's list (the third tree) the clock group drew
what the two-lane tree draws. The 105 BUFx12f left are the root buffers of the
gated trees, which the builder takes from its root setting. Making those BUFx8
too (the fifth tree) saved 0.18 mW more, but the tree then took twice as many
BUFx8, 30 ps more latency and 510 hold cells by global route. At 20 ps with
the narrowed list (the fourth tree) the power rose again by 0.65 mW and the
hold cells at the tree alone reached 360.

The hold cells of the third and fifth trees were at the same places as the
first's: the corner turns' SRAM input registers (92 and 121 cells), the
transpose words, and the tile input's beat registers (49 and 31). The sixth
tree therefore takes two settings of the speed grade's: each SRAM gate climbs
the tree until its macro is clocked 40 ps ahead of its input registers at FF
(two to four levels, 41 to 74 ps), and the tile input's beat gate is clocked
12 ps ahead of the tree. It kept the third tree's power, 14.28 mW against
14.31 mW for the two-lane tree, and took 296 hold cells by global route, with
setup +50.9 ps at SS on the flow's estimate and the tightest routing area at
104%. It is the compact block's tree.

Sign-off of the kept tree
-------------------------

The routed layout with spares on the sixth tree (commit ``aa1ec88``) passed
every check of ``signoff run signoff/render_engine_compact.toml`` but one
goal, and the project's checks passed (floorplan check, scan shift and reset
simulations, equivalence with the RTL, 362 hold cells, spare reach 28.3 um on
the 24 um grid)::

    fail power_mw: 23.788 (at most 23.72)
    figures: ... setup_slack_ns=0.064315 hold_slack_ns=0.004205 ... power_mw=23.788

Sign-off's power of release 1.5's two-lane layout, run the same way
(``--only power``), against the compact block's, by kind of cell:

.. list-table::
   :header-rows: 1

   * - cells
     - two-lane block (mW)
     - compact block (mW)
   * - flip-flops
     - 6.439
     - 6.541
   * - clock buffers
     - 4.156 (198 BUFx12f, 680 BUFx8)
     - 4.232 (105 BUFx12f, 757 BUFx8, 81 BUFx4f)
   * - clock gates
     - 0.630
     - 0.597
   * - logic, hold cells
     - 2.464
     - 2.415
   * - macros
     - 10.003
     - 10.003
   * - total
     - 23.693
     - 23.788

The flip-flops take 0.10 mW more, because the setup repairs upsized more of
them on the longer wires of the narrower channels (129 SDFHx4 in SLVT against
38; an SLVT SDFHx1 draws 3.6 times an LVT one), and the tree 0.08 mW more.

Further attempts on power
-------------------------

Each was laid out from the sixth tree's placement in a copy of the scripts,
through spares and GDS, and timed for power by sign-off alone (``--only
power``). None was kept, and the scripts carry none of them.

.. list-table::
   :header-rows: 1

   * - attempt
     - reason
     - power (mW)
     - hold cells
   * - power recovery at global route, keeping 60 ps of setup
     - spend spare slack on smaller and slower cells
     - recovered nothing (area +0.0%)
     - 
   * - no SLVT flip-flop
     - the SLVT flops draw 3.6 times the LVT ones
     - 24.216
     - 554
   * - setup repair margin 20 ps instead of 30
     - sign-off's setup of +64.3 ps has 24 ps over the goal, so fewer cells need
       SLVT
     - 23.873
     - 368
   * - no SDFHx4
     - 129 SDFHx4 draw 0.29 mW
     - 24.077
     - 563
   * - sink clusters of 30 registers
     - fewer leaf buffers
     - 23.816
     - 865

Every change of the placement moved the hold cells by hundreds and the power by
about 0.1 mW either way, and none came under 23.72 mW. The kept layout's
23.788 mW is 0.29% over the budget, which the two-lane block itself meets by
0.03 mW. It stands as the compact block's one open item.

Not run
-------

The third and fourth trees were not routed, and the fourth and fifth were
measured only as shown. The tree measure uses placement estimates, a shorter
window than sign-off's and the typical corner, so it ranks trees and is not a
sign-off figure.
