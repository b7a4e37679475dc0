Speed grade first layouts (grade_first_layout)
==============================================

The 1.1 GHz grade was laid out from its own synthesis at 0.909 ns, in the
two-lane floorplan with the pins of release 1.5's DEF, through spares and GDS
(``make final spares TOP=render_engine_1100``). Four layouts decided its
settings. Each was judged at global routing and again on the routed database,
and three were timed by sign-off (``--only slack,electrical``) on its own
extraction.

Synthesis
---------

Synthesis at the grade's clock and at high effort gave 48,367 cells and 15,396
registers (area 17,121 um2), against 47,783 cells at 1.0 ns and medium effort
for the released block. Its layout estimate missed the clock by 48 ps, by the
paths from ``hresetn`` into the register interface's synchronizers, which are
bounded, not clocked. The layout's placed timing met at every stage from
detailed placement on, and the global routes met with the 30 ps repair
margin (worst ``clk`` path +40.1 ps in the last layout), with no overflow left
after repair but one track on one edge, which the detailed router cleared (0
violations). The complex multipliers, accumulator and butterflies of the path
table no longer lead the list: in the last layout sign-off's worst paths are
the accumulator's square and pair product stages at +46.3 to +50.9 ps, then a
kernel multiplier's product at +52.5 ps.

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - settings
     - hold cells (SRAM input, other, port, scan, transpose)
     - setup SS, sign-off (ps)
     - hold FF, sign-off (ps)
   * - ``grade_first_layout``
     - the two-lane tree: skew bound 30 ps, SRAM gates two levels up
     - 628 (193, 236, 100, 85, 14)
     - +59.6
     - +2.5, a lane 0 kernel bank input
   * - ``grade_tree``
     - skew bound 15 ps, SRAM gates 40 ps ahead at FF
     - 427 (2, 119, 142, 77, 87)
     - +54.7
     - +3.7, corner turn transposes
   * - ``grade_tree_skew30``
     - skew bound 30 ps, SRAM gates 40 ps ahead
     - 639 (21, 346, 76, 119, 77)
     - not timed
     - not timed
   * - ``grade_beat_gate``
     - skew bound 15 ps, SRAM gates 40 ps ahead, the tile input's beat gate
       22 ps ahead
     - 372 (2, 144, 42, 64, 120)
     - +46.3
     - +4.1, corner turn transposes
   * - ``grade_ties``
     - as ``grade_beat_gate``, with the revision ties kept and placed by the
       register interface
     - 355 (1, 154, 35, 101, 64)
     - +64.3
     - +4.2, a corner turn transpose

Hold cells are counted by the class of their endpoint at FF on the flow's
extraction (``make build/flow_1100/final_hold_classes.txt``). The bound is 400.

First layout. Setup met the grade's +20 ps goal by 40 ps, but the layout took
628 hold cells and missed the +4 ps hold goal. Most cells and the worst hold
sat at the SRAM inputs: moving each SRAM's clock gate two buffer levels up gave
10 to 28 ps of lead at FF in this tree (measured on the routed layout), against
32 to 45 ps in the two-lane block's, because the grade's tree has more, shorter
levels. The mask spectrum's write registers also clocked 11 ps after the words
that they take, which cost 114 cells.

``grade_tree``. The grade now climbs each SRAM gate until its clock comes
40 ps earlier at FF (three levels, 45 to 53 ps on the placement estimate), and
bounds the tree's skew to 15 ps, which the path table also asked for (16 to
33 ps of skew against the worst setup paths). SRAM-input cells fell from 193 to
2 and other registers from 236 to 119. The ports rose from 100 to 142: every
bit of ``tile_in_data`` took two cells, because the tile buffer's beat
registers clocked 10 ps after the register that the port delays count from,
and the late and early derates add about 25 ps more at an input's hold check.

``grade_tree_skew30``. The same gate moves with the two-lane skew bound gave
639 cells, 346 of them on other registers, so the 15 ps bound stays.

``grade_beat_gate``. The beat registers' clock gate is climbed 12 ps or more
ahead of the tree, which took two levels and 22 ps. Port cells fell to 42 and
the total to 372. The transposes took 120 cells against 87; their branches
move by a few ps from one tree to the next. This layout met every goal at
sign-off's timing: setup +46.3 ps at SS, hold +4.1 ps at FF, SLVT 18.8% of the
cells (10,051 of 53,413 with the 861 spares), utilization 58.0%.

The placement repair of these layouts had merged three of the four revision
tie-low cells into the first, and placed the wrapper's unloaded tie-high far
from the readers (Design review, V1). ``grade_ties`` keeps the wrapper's cells
``dont_touch`` through the repair and in the control region beside the
register interface: all five ties stay, 15 um or less from the readers, and the
layout took 355 hold cells (1, 154, 35, 101, 64). Sign-off's timing gave setup
+64.3 ps at SS and hold +4.2 ps at FF, and the SLVT share is 21.4% (11,507 of
53,651 cells). This is the grade's layout of record. A skew bound of 10 ps gave the
same layout byte for byte, since the tree's own skew, 16 ps, stays above either
bound. The layout between, with the ties kept but not placed in the region,
took 424.

Sign-off's shift mode then failed by 2.6 ps on the path from ``rst_n`` to
``image_out_valid``, under the shared shift-mode constraints, which start the
reset at the mean clock arrival. The grade's functional constraints count that
path from the port edge (record ``grade_paths``), so the flow no longer sped
it up past what the shift mode's old form asked. The grade now has its own
shift-mode constraints, with the same correction and its 909 ps functional
bounds.

Repeatability
-------------

``grade_tree_skew30`` and ``grade_beat_gate`` were run from the clock tree on
at 4 threads, on the placement that the earlier layouts had made at 8 threads.
The grade's flow was then pinned to 4 threads and run again from the floorplan
on, and its final DEF equalled ``grade_beat_gate``'s byte for byte. The
placement at 4 threads equalled the one at 8.

Not checked here
----------------

The IR drop, power, DRC, LVS and the function checks of these layouts were
left to the whole sign-off of ``grade_beat_gate`` (record ``grade_signoff``).
