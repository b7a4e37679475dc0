Area breakdown of release 1.5 (area_breakdown)
==============================================

Before the compact outline is laid out, the area of the two-lane hand-off
layout of release 1.5 was broken down by part and its empty rows by region.
The layout is ``build/id/final.def``, the ID register's ECO on the spare
ECO on release 1.3's database, SHA-256
``934ab0688288c2e9585cf49511eaf773e2ec3aa36ff2680d79cdde7bf7c2199c`` as in
record ``release_1_5``. ``make area-breakdown`` (the make include
``tests/area.mk``) runs ``scripts/area_breakdown.py`` on it with the kit's cell
and macro LEFs and writes ``build/area_breakdown/table.rst`` and
``build/area_breakdown/regions.png``, in about 10 s. ``doc/area_breakdown.png``
is a copy of that picture. Every figure below comes from the DEF and the LEF
sizes.

How the figures are made
------------------------

Macros are the instances of class BLOCK, taps and end caps those of class
WELLTAP, and fill (class SPACER) is left out. The cells that the flow added
are found by their names, which the script lists from the DEF as it runs::

    logic cells: flattened 31403, named 15709, remap 857
    clock tree: clkbuf_leaf 763, clkbuf 121
    hold buffers: hold 380
    repair buffers: rebuffer 2128, load_slew 121
    port buffers and scan output gates: input 112, output 100, scan_in_buffer 8, scan_out_buffer 8, scan_out_gate 8
    taps and end caps: PHY_EDGE_ROW 3876, TAP_TAPCELL_ROW 1421
    spare cells: all 861

The DEF has no ``split``, ``wire`` or ``clkload`` cells. The 857 ``remap``
cells are logic gates that the setup repair rebuilt, so they count as logic.
Scan flip-flops keep their RTL register names after the swap.

A logic cell with a hierarchical name (registers, clock gates and a few
others) takes its unit from the name, and the lanes are split into FFT,
corner turn and kernel multiplier by the next level. The synthesized netlist
carries no hierarchical net names, so the 31,403 flattened cells and the
``remap`` cells are assigned through the DEF's nets instead. Clock nets and
the scan, scan enable and clock pins are left out. Working back from the named
cells one level at a time, a cell takes the commonest unit among the named or
already assigned cells that it drives. A cell that drives none of them takes
the unit of the cells that drive it. Logic between two units therefore counts
in the unit that receives its result.

.. list-table:: Logic cells by how their unit was found
   :header-rows: 1

   * - unit found
     - logic cells
     - area (um2)
   * - by instance name
     - 15,709
     - 5,772.5
   * - by the named cells that it drives
     - 32,002
     - 3,553.1
   * - by the named cells that drive it
     - 258
     - 23.7
   * - not assigned
     - 0
     - 0.0

No cell stays unassigned. As a check of the method, the assigned cells of
each unit lie where its named cells lie, for example lane 0's FFT at about
(86, 157) um against (78, 143) um for its named cells, lane 1's at (132, 54)
against (120, 44), and detect and accumulate at (155, 133) against (154, 123).

The regions are found from the DEF alone. A macro column is a macro with its
placement blockages and the rowless keep-out up to the nearest rows, joined
with the macros that share its x. The channels are the gaps between the
columns. The core is cut on every edge of a row, macro, blockage, stripe and
placement region, and each piece is given to one region. The script stops
when a master is in no LEF, an instance lies outside the core, instances
overlap, a cell stands off the rows, or the rows, macros and halos do not add
up within 0.1% to the ROW statements and the core. On this layout they add up
exactly::

    rows 22934.3 um2 = cells 10037.2 + empty 12897.1 um2; core 33293.6 um2 = macros 9129.1 + halos 1230.2 + rows 22934.3 um2

Area by part
------------

The core is 182.952 x 181.980 um (33,293.6 um2) in a 191.592 x 186.300 um die
(35,693.6 um2), with 16 reserved M7 stripes.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - area (um2)
     - of the core
     - of the die
   * - SRAM macros
     - 8
     - 9,129.1
     - 27.4%
     - 25.6%
   * - logic cells
     - 47,969
     - 9,349.4
     - 28.1%
     - 26.2%
   * - tile buffer
     - 1,038
     - 238.6
     - 0.7%
     - 0.7%
   * - mask spectrum
     - 1,216
     - 242.0
     - 0.7%
     - 0.7%
   * - lane 0, FFT
     - 12,462
     - 2,549.5
     - 7.7%
     - 7.1%
   * - lane 0, corner turn
     - 2,315
     - 532.7
     - 1.6%
     - 1.5%
   * - lane 0, kernel multiplier
     - 2,907
     - 467.0
     - 1.4%
     - 1.3%
   * - lane 0, input registers and gate
     - 85
     - 18.1
     - 0.1%
     - 0.1%
   * - lane 1, FFT
     - 12,442
     - 2,555.6
     - 7.7%
     - 7.2%
   * - lane 1, corner turn
     - 2,332
     - 534.3
     - 1.6%
     - 1.5%
   * - lane 1, kernel multiplier
     - 2,985
     - 469.1
     - 1.4%
     - 1.3%
   * - lane 1, input registers and gate
     - 73
     - 17.3
     - 0.1%
     - 0.0%
   * - detect and accumulate
     - 7,036
     - 1,212.8
     - 3.6%
     - 3.4%
   * - output stage
     - 1,285
     - 228.9
     - 0.7%
     - 0.6%
   * - sequencer, AHB registers, reset synchronizers
     - 1,793
     - 283.5
     - 0.9%
     - 0.8%
   * - clock tree
     - 884
     - 171.6
     - 0.5%
     - 0.5%
   * - hold buffers
     - 380
     - 27.9
     - 0.1%
     - 0.1%
   * - repair buffers
     - 2,249
     - 233.5
     - 0.7%
     - 0.7%
   * - port buffers and scan output gates
     - 236
     - 17.3
     - 0.1%
     - 0.0%
   * - taps and end caps
     - 5,297
     - 154.5
     - 0.5%
     - 0.4%
   * - spare cells, 14 of them taken by the ID register
     - 861
     - 83.1
     - 0.2%
     - 0.2%
   * - empty rows
     -
     - 12,897.1
     - 38.7%
     - 36.1%
   * - halos, no rows
     -
     - 1,230.2
     - 3.7%
     - 3.4%
   * - die edges, outside the core
     -
     - 2,400.0
     -
     - 6.7%

The cells without taps and end caps take 9,882.7 um2, against sign-off's
9,882.8 um2 for release 1.5. Empty rows and halos together come to
14,127.3 um2, the "about 14,100 um2" of the Design review (C5).

.. image:: ../doc/area_breakdown.png
   :width: 700
   :alt: Release 1.5 layout with its regions, macros, cells and reserved M7 stripes

Empty rows by region
--------------------

.. list-table::
   :header-rows: 1

   * - region
     - x of the rows (um)
     - rows (um2)
     - cells (um2)
     - empty (um2)
     - density
     - empty under M7 stripes (um2)
   * - west channel
     - 25.360 to 42.256
     - 3,074.7
     - 1,312.0
     - 1,762.8
     - 42.7%
     - 792.8
   * - middle channel
     - 64.422 to 114.690
     - 9,147.8
     - 4,600.4
     - 4,547.4
     - 50.3%
     - 1,611.4
   * - of which the south control region
     -
     - 546.1
     - 166.4
     - 379.7
     - 30.5%
     - 145.3
   * - east channel
     - 136.836 to 166.232
     - 5,349.5
     - 2,880.5
     - 2,469.0
     - 53.8%
     - 880.3
   * - beside the tile buffers and mask spectrum
     - 4.320 to 25.360
     - 937.6
     - 286.2
     - 651.4
     - 30.5%
     - 90.9
   * - between the lanes' kernel banks
     - 42.256 to 64.422
     - 259.8
     - 49.3
     - 210.5
     - 19.0%
     - 74.0
   * - between the lanes' corner turns
     - 114.690 to 136.836
     - 259.6
     - 162.3
     - 97.3
     - 62.5%
     - 21.2
   * - above and below the accumulator
     - 166.232 to 187.272
     - 2,018.7
     - 558.2
     - 1,460.6
     - 27.6%
     - 512.3
   * - pin-edge strips, all eight macros
     -
     - 1,886.6
     - 188.5
     - 1,698.2
     - 10.0%
     - 261.2
   * - die edges inside the core
     -
     - 0
     -
     -
     -
     -
   * - all rows
     - 4.320 to 187.272
     - 22,934.3
     - 10,037.2
     - 12,897.1
     - 43.8%
     - 4,244.1

The channels hold 8,779.2 um2 of the empty rows, the rows beside the macros
inside their columns 2,419.8 um2 and the pin-edge strips 1,698.2 um2. The halos
have no rows. The west column and the accumulator reach the core's west and
east edges, so no rows lie between a column and the die edge, and the die's
edges are the pin margins outside the core (4.32 um west and east, 2.16 um
south and north). The stripes cross every region and cover 32.9% of the empty
rows, about their third of the width. Only the strips of the tile buffers and
mask spectrum lie under a stripe.

The strips are 90% empty. Of their 188.5 um2 of cells, 63.4 um2 are end caps
and taps at the ends of the cut rows and 101.2 um2 logic. They hold 2.8 of the
27.9 um2 of hold buffers and 7.3 of the 17.3 um2 of port buffers. Since
release 1.2 moved each SRAM's clock gate up the tree, few hold buffers sit at
the macro inputs.

What each part can give back
----------------------------

The compact core is 151.092 x 181.980 um, 5,797.9 um2 (31.860 um of width)
less than the released core. The macro columns keep their widths, halos and
strips, so the whole 31.860 um comes out of the channels' rows, which fall
from 96.560 to about 64.7 um of width.

.. list-table::
   :header-rows: 1

   * - part
     - area (um2)
     - to a narrower outline
     - cost
   * - empty rows in the channels
     - 8,779.2
     - up to 5,797.9, which leaves 2,981 um2
     - the channels' density rises from 50.0% to about 75%, above every
       region of that size that has routed clean (below)
   * - empty rows beside the macros
     - 2,419.8
     - nothing, since the columns keep their width. They can take about
       810 um2 of the channels' cells before they pass 53.8%
     - cells above and below the accumulator and beside the tile buffers sit
       farther from their units
   * - empty rows under the M7 stripes
     - 4,244.1, within the regions above
     - as their regions
     - a stripe reserves M7 only. The compact die keeps 13 stripes at a third
       of the tracks, so a channel's M7 shrinks with its width
   * - pin-edge strips and halos
     - 1,698.2 and 1,230.2
     - nothing
     - the floorplan check requires the halos and blockages (C5)
   * - SRAM macros
     - 9,129.1
     - nothing
     - function
   * - logic cells
     - 9,349.4
     - nothing planned
     - function. Cells come out only where a report of the compact layout
       shows their cause (C5)
   * - repair buffers
     - 233.5
     - some, where shorter channels shorten a repaired net
     - measured only by the compact layout's own repairs, which a denser
       placement may raise
   * - clock tree and hold buffers
     - 171.6 and 27.9
     - nothing planned
     - measured figures of the released tree. Tree settings have moved hold
       cells by hundreds (C6), so they are measured again on the first compact
       tree
   * - taps and end caps
     - 154.5
     - about 11 um2, a third of the 1,198 taps in the channels
     - none. The 3,876 end caps stay with the 1,938 row segments
   * - spare cells
     - 83.1
     - nothing
     - the spare rules of release 1.4
   * - port buffers and scan output gates
     - 17.3
     - nothing
     - they buffer the ports
   * - die edges outside the core
     - 2,400.0
     - nothing in the core
     - the compact die keeps the pin margins

The three released layouts have routed clean with their channels at these
densities (the same script on the release 1.6 DEFs, SHA-256 ``1be33277...``
for the grade and ``2318df62...`` for the three-lane block): 42.7%, 50.3% and
53.8% at two lanes, 42.3%, 52.0% and 53.7% in the grade, and 44.4% to 56.0%
at three lanes. The densest region of more than 1,000 um2 of rows in any of
them is the column of the three-lane block's lane 2 kernel bank, 62.2% on
2,804.4 um2.

With the Specification's compact macro places (kernel banks at x = 37.040 um,
corner turns at 94.760 um, accumulator at 138.692 um) and each channel keeping
its released cells, the channels come to these densities. This is arithmetic
on the released layout, not a placement:

.. list-table::
   :header-rows: 1

   * - channel
     - rows, released (um)
     - density, released
     - rows, compact (um)
     - density, compact
   * - west
     - 16.896
     - 42.7%
     - 7.360
     - 98.0%
   * - middle
     - 50.268
     - 50.3%
     - 35.554
     - 71.1%
   * - east
     - 29.396
     - 53.8%
     - 21.766
     - 72.7%
   * - all three
     - 96.560
     - 50.0%
     - 64.680
     - 74.7%

The whole core's rows would go from 43.8% to 58.6% and the utilization with
macros from 57.6% to 69.7%. The rows beside the macros could take about
810 um2 of cells at 53.8%, which brings the channels to about 68%. The compact
core therefore gives up 5,797.9 um2 against 12,897.1 um2 of empty rows
(14,127.3 um2 with the halos), but all of it comes from the 8,779.2 um2 in the
channels. The cells do not fit the channels at any density that the project
has routed so far. The west channel cannot keep its cells at all.

The cost falls on routing first. A third of M7 stays reserved over every
channel, so a channel's tracks shrink with its width while its cells stay.
The grade's busiest global route edge was already at 102%, west of lane 1's
kernel bank. Timing gains where wires cross a narrower channel and loses
where a denser placement detours. Static IR drop was 0.75% on the worst
rail in release 1.5. The compact block loses a bump column, and its channels
hold about 1.5 times the cell area for each um2 of rows, so they draw about
that much more current, against a goal of 1.5% (C3).
The trial global route of the compact core (C1) decides these.

Checks and bad inputs
---------------------

``make check-area-breakdown`` runs the script on a small layout in
``tests/area/`` (two 256x32 macros, a channel with a control region, two
stripes and ten cells, whose sums the test gives by hand) and on bad copies
of it: a cell moved below the core (``cell_outside_core.def``), an unknown
master, overlapping rows, overlapping cells, overlapping macros and a cell on
a macro. Each bad copy fails with its own message, and the test passes
7 of 7. The full-size DEF with one inverter moved off the core (a copy in
``build/area_breakdown``) failed as it must::

    FAIL: 1 instances lie outside the core (4.320, 2.160) to (187.272, 184.140): _052039_ at (191.000, 93.150)

Not checked
-----------

- The unit of a flattened cell rests on its nets. No hierarchical netlist
  exists to compare it with, and only the positions above support it.
- The compact densities are arithmetic on the released placement. A real
  placement moves cells between the channels and the columns, and the compact
  netlist adds the ID patch's tie cells and its own repairs.
- Congestion, timing and IR drop were not run here.
