Integration notes
=================

The render engine is delivered as a flat hard macro, ``render_engine``, on the
ASAP7 kit. It takes mask tiles on its west edge, gives rendered images on its
east edge, and has its clocks, resets, AHB-Lite slave and scan ports on its
south edge. Its supply pins are M9 straps across the whole block. You place it
as one block, join its supply straps to the processor's grid, route the tile
distribution buses through the M7 stripes that it leaves open, and time it
with its Liberty views. Release 1.3 adds a three-lane derivative,
``render_engine_l3``, with the same ports on a larger die, and changes nothing
at the two-lane block's boundary. The rules of this document hold for the
derivative too, and its own figures are given in the section Three-lane
derivative. Release 1.4 lays spare cells into both blocks for later
metal-only changes and keeps both boundaries as released in 1.3 (section
Spare cells). Release 1.5 adds a read-only ID register at 0x000C as a
metal-only change on those spares, and keeps the outline, pins, pin order
and supply straps of release 1.4; only the bus interface's arcs move
(section ID register).

Every figure below names the run record that made it. Figures of record
``release_1_5`` come from the ID layouts that you receive, and its sign-off
figures are also in ``runs/signoff.csv``. Where a figure comes from an older
record, the text says which check shows that it stands for release 1.5, or
what the ID register has moved since. The generated tables are rebuilt from
any layout with ``make integration-tables``.

Hand-off views
--------------

``make views`` builds the views from a clean checkout into
``build/spares/views``, from the hand-off layout (the flow's stages and then
the spare ECO). The views of earlier releases are built from a checkout of
their commits. ``make views-self-test`` then runs the checks of the views on
bad inputs of their own.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``render_engine.gds``
     - layout with the kit's cell layouts, the macros as black boxes
   * - ``render_engine.lef``
     - abstract with the M7 stripes open, checked against the GDS
   * - ``render_engine.v``
     - final netlist, as sign-off reads it for equivalence and LVS
   * - ``render_engine.pg.v``
     - the same netlist with the supply connections
   * - ``render_engine.spef``
     - parasitics of the final layout
   * - ``render_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views at the slow, typical and fast corners
   * - ``render_engine_func.sdc``, ``_shift.sdc``
     - the block's constraints in functional and scan shift mode, for timing
       the block from its netlist and SPEF
   * - ``render_engine_arcs.txt``
     - Liberty arcs against the routed timing (see Timing)

The kit has one set of extraction rules, which serves every corner, so there
is one SPEF for all three corners. Use it at each corner with that corner's
cell Liberty.

The netlist is written from the final DEF with the fill, tap and other cells
without a signal pin left out, exactly as sign-off exports it for its
equivalence and LVS checks. On records ``release_1_0``, ``release_1_1`` and
``release_1_2`` the file was compared with sign-off's own export and was
equal byte for byte. Read with the SPEF, it
has parasitics on every net that the routed database has them on. Outputs
that nothing reads, such as unused SRAM read bits, have no wire and so no
parasitics.

Each Liberty view is written in a session of its own, because with several
corners loaded every view gets the slow corner's clock-to-output. The views
are written from the functional constraints without ``set_driving_cell``,
which would count the clock port's driver into every arc.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes nothing at the block's boundary. The die, core, macro
positions, pins, M7 stripes and M9 straps are those of release 1.1, the
generated pin table is equal to release 1.1's but for its record name, and
the LEF is equal to release 1.1's byte for byte.

The netlist, SPEF and GDS are those of a new layout, whose clock tree arrives
about 10 ps later at SS (260 ps mean on ``clk``). The arcs at the boundary
moved by up to 31 ps, most by the later tree, and every one stays inside the
port budgets (records ``release_1_1`` and ``release_1_2``, the views' arc
tables, worst pin of each group, ps):

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - SS, 1.1
     - SS, 1.2
     - FF, 1.1
     - FF, 1.2
   * - ``image_out_data``
     - clock to output, max
     - 577.96
     - 604.23
     - 344.69
     - 354.74
   * - ``image_out_data``
     - clock to output, min
     - 311.46
     - 342.26
     - 182.81
     - 202.15
   * - ``tile_in_data``
     - setup
     - -42.32
     - -43.32
     - -35.40
     - -44.54
   * - ``tile_in_data``
     - hold
     - 178.59
     - 197.80
     - 115.99
     - 122.64
   * - ``ahb_rdata``
     - clock to output, max
     - 251.28
     - 250.77
     - 131.70
     - 131.24
   * - ``ahb_rdata``
     - clock to output, min
     - 172.71
     - 174.72
     - 94.54
     - 97.20
   * - ``ahb_addr``
     - setup
     - 483.53
     - 498.25
     - 263.63
     - 270.06
   * - ``ahb_addr``
     - hold
     - 27.44
     - 27.39
     - 22.21
     - 22.64

The tile inputs now hold about 20 ps longer after the clock port's edge at SS,
which stays inside their window, counted from the tree's mean arrival. Time
the processor again with the new views. The Liberty views still hold no
power.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 lowers the block's power and changes nothing at its boundary. The
die, core, macro positions, pins, M7 stripes and M9 straps are those of
release 1.0, and the generated pin table is equal to release 1.0's line for
line. The LEF is unchanged in its size, pins and stripe openings. Its
obstructions now cover every layer up to M7 whole, but for the stripes,
where release 1.0's LEF drew the obstructions of that layout's wires and
cells. Release 1.0's abstract under the same rule gives release 1.1's LEF
byte for byte, and a top level that keeps its wires to the stripes, as this
document asks, sees no difference.

The netlist, SPEF and GDS are those of a new layout, and the Liberty views
carry its timing. The arcs at the boundary moved by up to 25 ps, and every
one stays inside the port budgets (records ``release_1_0`` and
``release_1_1``, the views' arc tables, worst pin of each group, ps):

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - SS, 1.0
     - SS, 1.1
     - FF, 1.0
     - FF, 1.1
   * - ``image_out_data``
     - clock to output, max
     - 592.98
     - 577.96
     - 347.60
     - 344.69
   * - ``image_out_data``
     - clock to output, min
     - 325.10
     - 311.46
     - 190.72
     - 182.81
   * - ``tile_in_data``
     - setup
     - -55.76
     - -42.32
     - -50.29
     - -35.40
   * - ``tile_in_data``
     - hold
     - 189.04
     - 178.59
     - 125.06
     - 115.99
   * - ``ahb_rdata``
     - clock to output, max
     - 248.48
     - 251.28
     - 131.25
     - 131.70
   * - ``ahb_rdata``
     - clock to output, min
     - 180.54
     - 172.71
     - 100.48
     - 94.54
   * - ``ahb_addr``
     - setup
     - 508.52
     - 483.53
     - 276.47
     - 263.63
   * - ``ahb_addr``
     - hold
     - 20.09
     - 27.44
     - 19.61
     - 22.21

The Liberty views hold timing only, in both releases, with no leakage or
internal power. The block's power on the sustained workload fell from 34.7 to
21.4 mW (see Power), and that figure, not the Liberty, is the one to budget
with. Time the processor again with the new views, since its own paths to
and from the block change with these arcs.

Outline and pins
----------------

The die is a rectangle with its origin at the lower left corner, and the LEF
has its origin at the same corner (record ``release_1_2``). The table stands
for release 1.5, because ``make check-boundary`` found the ID layout's
outline, pins and pin order equal to release 1.4's, and release 1.4's to
release 1.3's, whose DEF is release 1.2's byte for byte (records
``release_1_5``, ``release_1_4`` and ``release_1_3``). Sign-off's die area
in record ``release_1_5`` is 35,693.6 um2 with an aspect of 1.028:

.. include:: layout_figures.rst
   :start-after: .. part outline
   :end-before: .. end outline

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``tile_in_*``
     - M4
   * - east
     - ``image_out_*``
     - M4
   * - south
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_*``, ``scan_*``,
       ``test_mode``
     - M5

The north edge has no pins. Every pin's position is in the pin table at the
end of this document. Place the block upright (orientation N), so that the
rasterizer lies to its west and the comparator to its east. The port budgets
assume those neighbours.

Routing over the block
----------------------

Inside the block, signals use M1 to M7 and the power mesh uses M8 and M9. A
third of the M7 tracks is kept free for the processor's tile distribution
buses, in stripes that run across the whole die from south to north. The LEF
has no M7 obstruction inside them, and the block has no wire or via on M7
there. Route the buses only in these stripes. M8 and M9 carry the block's
power mesh, so no other signal of yours crosses the block (record
``release_1_2``). The stripes stand for release 1.5, since the floorplan
check, which holds them to a third of the M7 tracks with no wire or via in
them, passed on the ID layout (record ``release_1_5``):

.. include:: layout_figures.rst
   :start-after: .. part stripes
   :end-before: .. end stripes

Power
-----

The block's supply pins are its M9 straps, which run from south to north
(record ``release_1_2``). They stand for release 1.5 for the reason given
under Outline and pins, since the same check compares the supply pins, straps
and supply grid:

.. include:: layout_figures.rst
   :start-after: .. part straps
   :end-before: .. end straps

Your M9 grid must meet these straps: straps of 1.6 um on a pitch of 21.6 um for
each net, with VSS centres at ``X + 8.32 + 21.6 k`` and VDD centres at
``X + 11.52 + 21.6 k`` (um), where ``X`` is the block's x position. Choose
``X`` so that your grid's straps land on the block's. The block's grid (M1 and
M2 rails, M5 and M6 straps, M7 straps between the reserved stripes, and an M8
and M9 mesh) reaches every cell and macro from the M9 straps, so no connection
below M9 is needed.

The block draws 23.69 mW (23.693 mW) at the typical corner over the steady
window of the sustained workload, from the first to the last completed tile,
with each 256x128 macro counted at 1.5 mW and each 256x32 at 0.5 mW (record
``release_1_5``). Over the whole run, half of which loads the kernels with
the datapath idle, release 1.2's layout drew 21.38 mW (record
``release_1_2``), and the Power document sets the two kinds of figure side by
side. The static IR drop of each rail is limited to 3%, and the
drops of the block and the processor add. The block takes half of that limit,
1.5% (10.5 mV at 0.7 V), from its M9 straps to its cells, and leaves 1.5% to
the processor's grid, bumps and package up to the straps.

.. list-table::
   :header-rows: 1

   * - rail, over the steady window
     - drop in the block
     - share of the block
   * - worst rail (record ``release_1_5``)
     - 0.75%
     - 1.5%
   * - VDD and VSS (record ``release_1_3``)
     - 0.57% and 0.75% (5.25 mV)
     - 1.5%

Record ``release_1_5`` gives only the worst rail, the same 0.75% as record
``release_1_3``, so the rails apart are taken from that record. These drops
rest on assumed bumps: 16 um bumps on a
50 um grid for each rail, the two grids offset by 25 um, each bump moved onto
the nearest M9 strap of its rail and feeding it at the middle and both ends of
its pad (48 VDD and 27 VSS feed points). If your bumps sit further from the
straps, or feed fewer of them, the block's drop grows. With your bump map in
the ``[power]`` sources of the sign-off configuration, sign-off gives the
block's drop again.

Timing
------

The port budgets assume the rasterizer next to the west edge and the
comparator across the engine row beyond the east edge. The block's
constraints count every port delay from the mean arrival of the port's clock
at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``tile_in_*``
     - ``clk``
     - 400 ps input delay, 400 ps output delay on ``tile_in_ready``
   * - ``image_out_*``
     - ``clk``
     - 500 ps output delay on data and valid, 500 ps input delay on ready
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1.8 ns input and output delay
   * - ``rst_n``
     - none
     - asynchronous. It also reaches ``tile_in_ready`` and
       ``image_out_valid`` through one gate each, bounded to 1.0 ns

``clk`` and ``hclk`` are asynchronous to each other, and the block
synchronizes every signal that crosses between them.

Clock insertion
~~~~~~~~~~~~~~~

The clock insertion delay is measured on the routed database with its SPEF,
one corner a session, at the block's rising-edge flip-flops and its eight
SRAM macros (counted as registers in the table), from an ideal
edge at the clock port and with the block's 5% derate. The earliest figure is
the early (derated) arrival, the latest the late arrival, and the mean lies
midway between the two, averaged over the registers (record
``release_1_2``):

.. include:: layout_figures.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

Sign-off counts its mean arrival from the input of the BUFx2 cell that drives
each clock port in the block's constraints, and gives 260 ps on ``clk`` and
91 ps on ``hclk`` at SS (record ``release_1_2``). The table and these
figures stand for release 1.5, because sign-off's frozen checks found the
clock tree unchanged by the spare ECO (record ``release_1_4``) and only the
ID change's own nets rerouted by the ID ECO (record ``release_1_5``).

The Liberty views give the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``hclk``, tabulated against the
clock's input slew. They hold the earliest and latest arrival without the
derate (the last two columns, at zero slew): 145.89 ps / 0.95 = 153.57 ps.
The earliest arrivals are at the eight SRAM macros, whose clock gates hang two
levels up the tree so that the macros are clocked ahead of their input
registers (Implementation document, Hold buffers). The flip-flops spread far
less, as the mean shows.
Every other arc of the views counts from the clock port and contains the
insertion. A clock-to-output arc runs from the edge at ``clk`` to the output
pin, and a setup or hold arc is referred to the edge at ``clk``. With
propagated clocks at your level you need to add nothing for the block's tree.
With ideal clocks, the timer subtracts the insertion at the block's clock pin,
so that the block's registers sit at the ideal edge.

Because the port budgets count from the mean arrival at the block's registers,
the block's registers must be clocked at the same time as the rasterizer's and
the comparator's. Balance your tree so that the edge reaches the block's
``clk`` pin earlier than those registers' clock pins by the mean insertion,
about 245 ps at SS and 149 ps at FF. The same holds for ``hclk`` and the
AHB-Lite master.

Liberty views against the routed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` reads the SS and FF views back and compares them with the
routed timing on four port groups. Each side is one session: the routed
database with its SPEF, or the Liberty view in a one-instance wrapper, both
under the block's functional constraints with propagated clocks, the clock
uncertainty set to 0, and port delays counted from the clock port. A
clock-to-output arc is the latest or earliest arrival at the worst output
after the edge at the clock port. A setup arc is how long before the
capturing edge the data must arrive at the worst input, and a hold arc how
long after the edge it must stay (record ``release_1_2``). The ``clk`` arcs
stand for release 1.5, since the spare ECO moved no boundary arc by more than
0.01 ps (record ``release_1_4``) and the ID ECO rerouted only the nets of the
bus change (record ``release_1_5``). The ``ahb_addr`` arcs do not: the ID
decode lengthens their setup by up to 124.6 ps at SS and shortens their hold
by up to 6.1 ps (section ID register), and record ``release_1_5`` gives only
that every arc of its views agrees with its routed timing within 5 ps:

.. include:: layout_figures.rst
   :start-after: .. part arcs
   :end-before: .. end arcs

The views' clock-to-output arcs are at nominal cell delay, and the setup and
hold arcs already contain the derate of the block's clock paths. The two sides
agree, as in the table, only when the 5% cell derate of the block's
constraints is applied to the block's instance. Apply your on-chip variation
derate of cell delays to the block as to every other cell. Without it the
clock-to-output arcs come out 5% short (28 ps at SS on ``image_out_data``,
record ``release_1_0``).

The target fails when any arc differs by more than 5 ps. The differences
measured on release 1.2's layout are under 0.6 ps and come from the
interpolation of the Liberty tables. A tolerance below the 8 ps of hold
uncertainty keeps a model error from hiding a hold miss that the uncertainty
does not cover. A relative
tolerance of 5% would allow 30 ps on the clock-to-output of ``image_out_data``,
which is as large as the missing derate that the check must catch.

SRAM views
~~~~~~~~~~

The eight SRAM macros (fakeram) have a typical Liberty view only, which serves
the SS and FF corners too. The block's constraints therefore derate the macros
by 10% (0.90 early, 1.10 late) against 5% for the cells, and the SS and FF
views of the block contain the macros' typical timing with that derate. Every
timing figure of a path through a macro is an estimate, and so are the macros'
power figures.

Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what the block does
     - what you must do
   * - ``rst_n`` low, ``hresetn`` high
     - ``tile_in_ready`` and ``image_out_valid`` fall at once, without a clock
       edge, and the core registers take the reset two to three ``clk`` edges
       later. Tiles in flight are dropped. Kernels, eigenvalues,
       ``OUTPUT_SHIFT`` and the ``hclk`` side keep their contents, and STATUS
       stays readable, with ``core_reset`` set two to three ``hclk`` cycles
       after ``rst_n`` falls. A pulse of any width is a full reset.
     - The streams carry no framing, so after release the rasterizer must start a new tile with the
       first beat that it offers, and the comparator must take the next beat
       as the first of an image. Restart the images that were in flight.
   * - ``rst_n`` released
     - The core leaves reset five to six ``clk`` edges later and, if enable is
       set, raises ``tile_in_ready`` by the tenth ``clk`` edge after release.
       The stream handshakes stay low until then. ``core_reset`` clears four
       to five ``hclk`` cycles after release.
     - A beat offered in the first cycle after release waits for ready.
   * - ``hresetn`` low, ``rst_n`` high
     - The registers return to their reset values, so enable falls. The core
       finishes every tile whose first beat it took and then stops, and the
       streams stay in step.
     - Assert ``hresetn`` at any time and release it on an ``hclk`` edge, as
       AHB-Lite requires. Reload the eigenvalues and ``OUTPUT_SHIFT``, which
       return to 0, and set enable.
   * - ``hresetn`` released
     - An access in the first ``hclk`` cycle is taken.
     - Kernels survive a fabric reset, but a kernel write in its data phase
       when ``hresetn`` was taken may or may not have written its word. Write
       that word again.

At power-up, assert both resets, and load the kernels, eigenvalues and
``OUTPUT_SHIFT`` after both are released, before you set enable. Kernels do not
survive a power cycle. The Interface document gives the outcome of every
access around a reset.

Scan
----

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` high.
``test_mode`` drives the test enable of every clock gate. ``rst_n`` reaches
only the five unscanned flip-flops of the two reset synchronizers, so hold it
high during a shift, and the retimed core reset is shifted like any other
flip-flop. Hold ``scan_en`` and ``test_mode`` low in functional use.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - input
     - output
     - flip-flops
   * - 0 to 5
     - ``clk``
     - ``scan_in[0]`` to ``scan_in[5]``
     - ``scan_out[0]`` to ``scan_out[5]``
     - 2,151 each
   * - 6
     - ``clk``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 2,149
   * - 7
     - ``hclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 272

The chain lengths are those of record ``release_1_2``, and they stand,
because the spares hold no flip-flop and the ID ECO added none. The scan
flip-flop has only an inverted output, so a chain of odd length (chains 0 to
6) inverts what it shifts. The five flip-flops of the two reset synchronizers are not on a
chain. Each scan output is gated with ``scan_en``, so it reads 0 in functional
mode. No chain crosses between the clocks, and the chains contain no lockup
latches. The Test document describes the shift simulation.

Spare cells
-----------

From release 1.4 both blocks carry spare cells, so that a later logic fix can
be made in the metal and via layers alone, with every cell, its master and
its place kept. The spares were laid into the routed layouts of release 1.3
as an ECO. Filler was taken out near each point of a regular grid, a module
of spares placed there, its inputs tied and the ties routed, and the gaps
filled again. No signed-off cell was moved, resized or removed, so the clock
tree's cells and the hold cells are those of release 1.3. The tie routes
pushed 17 existing nets aside at two lanes and 25 at three. The worst setup
slack at SS and hold slack at FF through them changed by at most 1.5 ps at
two lanes and 2.1 ps at three (``make rerouted-nets`` on the layouts of
record ``spare_eco``). One of the 25 is a leaf net of the ``hclk`` tree,
whose loads' clock arrival moved by 0.1 ps.

.. list-table::
   :header-rows: 1

   * - block
     - modules
     - spare cells
     - grid pitch
     - modules beside the register interface
   * - ``render_engine``
     - 41
     - 861
     - 26 um
     - 4, ``spare_d00`` to ``spare_d03``
   * - ``render_engine_l3``
     - 54
     - 1,134
     - 30 um
     - 5, ``spare_d00`` to ``spare_d04``

The grid starts half a pitch inside the lower left corner of the core. A
grid point that falls on a macro or in the 8 um band in front of a macro's
pins moves to the nearest open place within half a pitch, or is left out,
and each module's cells stand within 6 um of its point. The denser group
stands at the centre of the south edge, beside the register interface and the
sequencer, where a control fix is likeliest. Its points lie at x = 80 to
104 um and y = 9 to 20 um at two lanes, and at x = 96 to 120 um at the same
heights at three lanes. At two lanes 98.7% of the logic cells have a module
within 20 um and the farthest is 25.5 um from one, and at three lanes 99.1%
are within 20 um and the farthest is 26.1 um away (the report of ``make
spare-plan``, measured from the modules' points; ``make check-spares``
measures from their cells and reads 98.6% and 99.0%).

Every module holds the same 21 LVT cells (masters ``<cell>_ASAP7_75t_L``):

.. list-table::
   :header-rows: 1

   * - cell
     - in a module
   * - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``OR2x2``
     - 2 each
   * - ``INVx3``, ``BUFx4``
     - 1 each
   * - ``NOR2x1``, ``AND2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
       ``OAI22x1``, ``XOR2x1``, ``XNOR2x1``, ``AO22x1``
     - 1 each
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each

``AO22x1`` with one of the inverters makes a two-input multiplexer. The
spares follow these names:

.. list-table::
   :header-rows: 1

   * - object
     - name
     - example
   * - grid module, column ``CC`` and row ``RR``
     - ``spare_gCC_RR``
     - ``spare_g03_02``
   * - module beside the register interface
     - ``spare_dNN``
     - ``spare_d01``
   * - spare cell, the ``k``-th of its type in the module
     - ``spare_<module>_<type>_<k>``
     - ``spare_g03_02_nand2x1_1``
   * - tie cells
     - ``spare_<module>_tielo``, ``spare_<module>_tiehi``
     - ``spare_d01_tiehi``
   * - tie nets
     - ``spare_<module>_low``, ``spare_<module>_high``
     - ``spare_d01_low``

Each spare's inputs are tied to its own module's tie nets, in the order of
the cell's LEF pins the first to ``_low``, the second to ``_high`` and so on,
and its output is left open. The spares are placed FIXED. No clock reaches
them, they start and end no timed
path, and they draw leakage alone, 1.1 uW at TT at two lanes and 1.5 uW at
three (Implementation document, Power). The netlist and GDS views contain
them like any other cell, and LVS includes them. If your own checks of the
block's netlist report unconnected logic, allow ``spare_*`` by name.

A metal-only change can:

- rewire spare gates, inverters and buffers into new logic, and connect
  existing nets to them, on M1 to M7 outside the reserved stripes
- pad the hold of a short path with spare buffers, which are its only hold
  padding, because a metal-only change adds no hold cell

It cannot:

- add a register or a flip-flop, since there are no spare flip-flops, so a
  change that needs a new register needs a new layout
- use more gates of a type near one place than the modules there hold
- resize, swap or move a cell, spares included

The spare ECO keeps each block's boundary as released in 1.3: the outline,
the pins and their order, the LEF pins, the supply straps and the boundary
arcs. The pin tables of this document hold for release 1.4 unchanged.
``make check-boundary`` (with ``TOP=render_engine_l3`` for the derivative)
compares the hand-off abstract and DEF with those of release 1.3. The outline,
pins, pin order, supply pins, straps and supply grid must be equal, and only
the LEF obstructions may differ. On the spare ECO's layouts it
passes with no difference at both levels (record ``release_1_4``). The
boundary arcs of the views' arc tables, worst pin of each group, moved by at
most 0.01 ps at two lanes and 0.24 ps at three against release 1.3's. Time
the processor with the views of release 1.4 all the same, since they are the
views of the layout that you receive.

ID register
-----------

Release 1.5 makes the ID register of the Interface document (offset 0x000C,
value 0x0000_1502 at two lanes and 0x0000_1503 at three) from spare cells of
release 1.4. No cell was added, removed, moved, resized or swapped, fill
included, and only the wires and vias of the changed nets differ. The change
takes 14 spare gates at two lanes and 16 at three, all in modules
``spare_d00`` to ``spare_d03`` and ``spare_g03_00`` beside the register
interface (Implementation document, Metal-only ECO of the ID register).

``make check-boundary`` compares the ID layout's abstract and DEF with
release 1.4's, and finds the outline, pins, pin order, LEF pins, supply pins,
straps and supply grid equal at both levels (record ``release_1_5``). The
new decode of ``ahb_addr`` lengthens the bus inputs' paths into the read
data and response registers, so their setup arcs grow, and ``make id-arcs``
gives each bus group's largest move in the Liberty views against release
1.4's:

.. list-table::
   :header-rows: 1

   * - arc, worst pin
     - ``render_engine`` SS, TT, FF
     - ``render_engine_l3`` SS, TT, FF
   * - ``ahb_addr`` setup
     - +124.6, +87.6, +62.6 ps
     - +131.9, +91.0, +68.2 ps
   * - ``ahb_addr`` hold
     - -6.1, -4.1, -3.5 ps
     - -7.6, -5.0, -3.7 ps
   * - ``ahb_wdata`` setup
     - +67.5, +46.2, +34.5 ps
     - +64.9, +44.4, +33.3 ps
   * - ``ahb_sel``, ``ahb_ready``, ``ahb_trans``, ``ahb_size``,
       ``ahb_write`` setup
     - up to +60.8, +41.8, +30.6 ps
     - up to +60.9, +42.6, +30.1 ps
   * - ``ahb_rdata``, ``ahb_resp``, ``ahb_readyout`` clock to output
     - within 0.4 ps
     - within 2.7 ps

``ahb_addr`` arrives 1.8 ns into the 4 ns ``hclk`` cycle, and its largest
setup arc at SS is still under 0.7 ns, so the budget of the AHB-Lite port
holds with more than 1.2 ns to spare. Time the processor with the views of
release 1.5, since they are the views of the layout that you receive.

A later metal fix sets the metal revision field one bit at a time. Each bit
of ID[7:4] comes from an AO22 whose A1 input is the revision bit, tied to its
module's tie-low net for 0. Moving that one pin to the module's tie-high net
sets the bit, and touches no other cell, no timed path and no other net than
the two tie nets:

.. list-table::
   :header-rows: 1

   * - ID bit
     - cell, both levels
     - pin, from and to
   * - 4
     - ``spare_g03_00_ao22x1_0``
     - A1, ``spare_g03_00_low`` to ``spare_g03_00_high``
   * - 5
     - ``spare_d02_ao22x1_0``
     - A1, ``spare_d02_low`` to ``spare_d02_high``
   * - 6
     - ``spare_d03_ao22x1_0``
     - A1, ``spare_d03_low`` to ``spare_d03_high``
   * - 7
     - ``spare_d01_ao22x1_0``
     - A1, ``spare_d01_low`` to ``spare_d01_high``

The RTL follows by the ``METAL_REVISION`` parameter of the top in
``eco/rtl.patch``. The modules near the register interface keep the spares
that the Implementation document lists for a further fix.

The 1.1 GHz grade takes its revision bits from tie cells of its own, not from
spares. Its wrapper ``u_metal_revision`` holds one tie-low cell
(``TIELOx1_ASAP7_75t_L``) for each bit, ``u_low_0`` to ``u_low_3`` for ID bits
4 to 7, and one tie-high cell (``TIEHIx1_ASAP7_75t_L``), ``u_high``, whose net
has no load until the first step. To set revision bit k, you move every load
pin of the net on ``u_low_k``'s pin L onto the net on ``u_high``'s pin H. In
the grade's layout each bit has exactly one such load, the A input of an
inverter in front of its read data register, and no cell is added, removed or
moved. ``make grade-revision-step`` (``REVISION_BIT=k``, 0 by default) makes
the step on a copy of the hand-off netlist and prints the moved pin with its
place. It then reads ID at gate level with the grade's testbench: the copy must
read the new revision and fail when the old one is expected, and the hand-off
netlist must read 0 (record ``grade_revision_step``). The flow makes the five
cells ``dont_touch`` before the placement repair, which otherwise merges the
four tie-low cells into one and leaves every bit on one net, and the floorplan
keeps them in the control region beside the register interface, so that the
new wire of a step is short: bit 0's reader stands 21.0 um from ``u_high`` in the
layout of release 1.6.

Checks of the views
-------------------

Each check of the views fails on a bad input of its own
(``make views-self-test``), and a missing file or an unread line fails it too.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - bad input
     - result
   * - abstract against GDS
     - the outline is equal, every pin of the LEF is labelled in the GDS on its
       layer, and every LEF pin shape lies inside a GDS pin shape of the same
       pin
     - ``ahb_addr[0]`` and ``ahb_addr[1]`` with their shapes exchanged
     - fails on both pins, each shape on the other's GDS pin
   * - Liberty arcs
     - every arc of the table within 5 ps
     - the SS view measured as the FF view
     - fails, ``image_out_data`` clock-to-output 245.9 ps too long

The abstract's stripes are opened by cutting the M7 obstructions at the
stripes of the DEF, and the step fails if an obstruction or a pin is left in a
stripe.

Pin table
---------

.. include:: pins.rst

Three-lane derivative
---------------------

The derivative ``render_engine_l3`` renders with three lanes for a processor
that serves the same scanner stream with 25 engines, so that each engine must
deliver a tile every 9,000 cycles. Its ports, pin edges and layers, registers,
clocks, resets, modes, scan ports and port budgets are those of
``render_engine``. Its die is larger, and its pins, M7 stripes and M9 straps
lie at other positions, so it does not fit the two-lane block's place in your
floorplan, and none of the two-lane block's views serve it.

You build its views with ``make TOP=render_engine_l3 views``. They are the
files listed under Hand-off views, named ``render_engine_l3`` instead of
``render_engine`` (``render_engine_l3.lef``, ``render_engine_l3_SS.lib`` and
so on), in ``build/spares_l3/views``.
``make TOP=render_engine_l3 views-self-test`` runs the same checks on bad
inputs, and ``make TOP=render_engine_l3 integration-tables`` writes the
generated tables of this section. On the derivative's ID layout the views
were built with their checks passed, every Liberty arc within 5 ps of the
routed timing, and both self-tests failed on their bad inputs as they must
(record ``release_1_5``). On its release 1.3 layout the arcs agreed within
0.5 ps (record ``release_1_3``).

Against the two-lane block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The last column names each figure's record. A figure of an older record
stands because neither ECO moved a cell, pin or strap or rewired a net of
the ``clk`` tree, as the checks named under Outline and pins, Clock insertion
and Scan show.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``render_engine``
     - ``render_engine_l3``
     - record
   * - lanes and macros
     - 2 lanes, eight macros (two 256x32, six 256x128)
     - 3 lanes, ten macros (two 256x32, eight 256x128)
     - 
   * - die
     - 191.592 x 186.300 um, 35,693.6 um2, aspect 1.028
     - 221.616 x 217.080 um, 48,108.4 um2, aspect 1.021
     - ``release_1_5``
   * - signal pins
     - 244 (66 west, 112 south, 66 east)
     - 244, with the same names, order, layers and sizes
     - ``release_1_2``, ``release_1_3``
   * - M7 stripes kept free
     - 16, the first at x = 0
     - 18, the first at x = 4.288 um
     - ``release_1_2``, ``release_1_3``
   * - M9 straps, 1.6 um on a pitch of 21.6 um
     - 9 for each net
     - 10 for each net
     - ``release_1_2``, ``release_1_3``
   * - tile period, output always ready
     - 10,870 cycles, 10,871 between the first two images (at most 11,520)
     - 8,696 cycles, 8,697 between the first two images (at most 9,000)
     - ``release_1_5``
   * - power over the steady window, TT
     - 23.69 mW, *estimate*
     - 30.84 mW, *estimate*
     - ``release_1_5``
   * - energy per tile
     - 257.6 nJ
     - 268.2 nJ
     - ``release_1_5``
   * - static IR drop in the block over the steady window, worst rail
     - 0.75%, against a share of 1.5%
     - 0.70%, against a share of 1.5%
     - ``release_1_5``
   * - the same, VDD and VSS
     - 0.57% and 0.75%
     - 0.68% and 0.70%
     - ``release_1_3``
   * - mean clock insertion on ``clk``, SS and FF
     - 244.96 ps and 149.31 ps
     - 287.00 ps and 176.37 ps
     - ``release_1_2``, ``release_1_3``
   * - boundary arcs, Liberty against routed timing
     - within 5 ps
     - within 5 ps
     - ``release_1_5``
   * - scan chains on ``clk`` and ``hclk``
     - six of 2,151, one of 2,149 and one of 272 flip-flops
     - six of 3,071, one of 3,068 and one of 272 flip-flops
     - ``release_1_2``, ``release_1_3``

Power is sign-off's power at TT in mode ``func`` over the steady window of
the sustained run, from the bench's ``steady_from_ns`` to ``steady_to_ns``,
with each 256x128 macro counted at 1.5 mW and each 256x32 at 0.5 mW. The
window leaves out the kernel load at the start of the run, while the datapath
is idle, so the two-lane figure is higher than release 1.2's 21.38 mW over
the whole run (Power). In the derivative the lanes that have no work in a
round are held (Design review, R14). Energy per tile is the power times the
tile period at 1 ns a cycle, which gives the two-lane figure from record
``release_1_5``'s 23.693 mW. The derivative's 268.2 nJ is 1.04 times the
two-lane block's 257.6 nJ, within its goal of 283.3 nJ. Record
``release_1_5`` gives the IR drop of the worst rail alone, the same at both
levels as in record ``release_1_3``, which gives the rails apart. The
release 1.5 arcs agree within 5 ps, the check's own bound, where record
``release_1_2`` measured 0.6 ps and record ``release_1_3`` 0.5 ps. Budget
the processor's power with these figures, because the Liberty views hold no
power.

Outline and pins
~~~~~~~~~~~~~~~~

The die and the LEF have their origin at the lower left corner (record
``release_1_3``). The table stands for release 1.5, because ``make
check-boundary`` found the outline, pins and pin order of release 1.4 equal
to release 1.3's and those of release 1.5 equal to release 1.4's (records
``release_1_4`` and ``release_1_5``):

.. include:: layout_figures_l3.rst
   :start-after: .. part outline
   :end-before: .. end outline

Every pin keeps its edge, layer, order and pitch. The west and east groups lie
about 15.4 um higher, and the south group about 15.0 um further east, than on
the two-lane block. The pin table at the end of this section gives every
position. Place the block upright (orientation N), as the two-lane block.

The M7 stripes have the two-lane block's width and pitch and run across the
whole die. Route the tile distribution buses only in them (record
``release_1_3``). They stand for release 1.5, since the floorplan check
passed on the ID layout (record ``release_1_5``), as for the two-lane block:

.. include:: layout_figures_l3.rst
   :start-after: .. part stripes
   :end-before: .. end stripes

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The supply pins are M9 straps from south to north, ten for each net (record
``release_1_3``). They stand for release 1.5 for the reason given under
Outline and pins, since the same check compares the straps and the supply
grid:

.. include:: layout_figures_l3.rst
   :start-after: .. part straps
   :end-before: .. end straps

Your M9 grid meets them by the two-lane rule, with VSS centres at
``X + 8.32 + 21.6 k`` and VDD centres at ``X + 11.52 + 21.6 k`` (um), here
for ``k`` from 0 to 9.

The derivative takes the same share of the 3% limit as the two-lane block,
1.5% (10.5 mV at 0.7 V) from its M9 straps to its cells, and leaves 1.5% to
the processor's grid, bumps and package. Sign-off's static IR check covers
the block alone. It feeds each rail at assumed bump points on the M9 straps
and computes the drop from there to every cell and macro, with the power of
the steady window and 13 mW of macros (eight 256x128 at 1.5 mW and two
256x32 at 0.5 mW). The bumps are assumed as for the two-lane block, 16 um on a
50 um grid for each rail, the two grids offset by 25 um, each bump moved onto
the nearest M9 strap of its rail and feeding it at the middle and both ends
of its pad. On this die that gives 48 feed points for each rail. The check's
own limit is the specification's 3% for the whole path, so a drop that passes
it must still be held to the block's share of 1.5%. The derivative stays
within that share on both rails:

.. list-table::
   :header-rows: 1

   * - rail, over the steady window
     - drop in the block
     - share of the block
   * - worst rail (record ``release_1_5``)
     - 0.70%
     - 1.5%
   * - VDD and VSS (record ``release_1_3``)
     - 4.75 mV (0.68%) and 4.87 mV (0.70%)
     - 1.5%

Record ``release_1_5`` gives only the worst rail, the same 0.70% as record
``release_1_3``, so the rails apart are taken from that record.

As for the two-lane block, the drops rest on the assumed bumps. With your
bump map in the ``[power]`` sources of the derivative's sign-off
configuration, sign-off gives them again.

Clock insertion
~~~~~~~~~~~~~~~

The insertion is measured as for the two-lane block, at 21,507 registers on
``clk``, the ten SRAM macros among them, and 274 on ``hclk`` (record
``release_1_3``). The figures stand for release 1.5, because the spare ECO
left the tree's cells as they were and moved the wires of one ``hclk`` leaf
net, whose registers' arrival moved by 0.1 ps (record ``spare_eco``), and the
ID ECO rerouted no clock net (record ``release_1_5``):

.. include:: layout_figures_l3.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

The earliest arrivals are at the ten SRAM macros, from 162 to 214 ps at SS,
whose clock gates hang three levels up the tree, one more than at two lanes
(Implementation document, Three-lane derivative). The latest at SS are in
lane 0's FFT. The mean arrival on ``clk`` is about 42 ps later than the two-lane
block's at SS and 27 ps later at FF, and on ``hclk`` it is within 1.5 ps of
the two-lane block's. Balance your tree so that the edge reaches the
derivative's ``clk`` pin about 287 ps at SS and 176 ps at FF before it
reaches the rasterizer's and the comparator's registers, and its ``hclk`` pin
about 64 ps at SS and 39 ps at FF before the AHB-Lite master's. The Liberty
views give the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, as for the two-lane block.

Boundary arcs
~~~~~~~~~~~~~

The derivative's Liberty views against its routed timing, measured as
described under Liberty views against the routed timing (record
``release_1_3``). As at two lanes, the ``clk`` arcs stand for release 1.5,
since the spare ECO moved no boundary arc by more than 0.24 ps (record
``release_1_4``) and the ID ECO rerouted no net of those paths (record
``release_1_5``), but the ``ahb_addr`` arcs do not: their setup grows by up
to 131.9 ps at SS and their hold shrinks by up to 7.6 ps (section ID
register):

.. include:: layout_figures_l3.rst
   :start-after: .. part arcs
   :end-before: .. end arcs

Against the two-lane block, the arcs of the worst pin of each group differ by
up to 37 ps (records ``release_1_2`` and ``release_1_3``, the views' arc
tables, ps). The rows of ``ahb_addr`` are those of the releases before the ID
register, whose decode moves them at both levels as given above, and the
other rows stand for release 1.5:

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - SS, two lanes
     - SS, three lanes
     - FF, two lanes
     - FF, three lanes
   * - ``image_out_data``
     - clock to output, max
     - 604.23
     - 608.69
     - 354.74
     - 359.29
   * - ``image_out_data``
     - clock to output, min
     - 342.26
     - 363.36
     - 202.15
     - 213.33
   * - ``tile_in_data``
     - setup
     - -43.32
     - -80.56
     - -44.54
     - -72.26
   * - ``tile_in_data``
     - hold
     - 197.80
     - 233.99
     - 122.64
     - 146.47
   * - ``ahb_rdata``
     - clock to output, max
     - 250.77
     - 252.57
     - 131.24
     - 132.24
   * - ``ahb_rdata``
     - clock to output, min
     - 174.72
     - 182.96
     - 97.20
     - 101.16
   * - ``ahb_addr``
     - setup
     - 498.25
     - 513.81
     - 270.06
     - 271.35
   * - ``ahb_addr``
     - hold
     - 27.39
     - 28.19
     - 22.64
     - 21.24

Most of the difference is the later tree on ``clk``. Counted from the edge at
the clock port, the tile inputs may arrive 28 to 37 ps later and must hold 24
to 36 ps longer, and ``image_out_data`` changes 4 to 21 ps later. The
``hclk`` tree has nearly the two-lane block's insertion, so the AHB-Lite
arcs move by at most 16 ps, most on the setup of ``ahb_addr`` at SS. Only
the hold of ``ahb_addr`` at FF is shorter, by 1.4 ps. The layout's own
timing at the end of the flow, with the same port budgets counted from the
mean arrival, has no negative setup or hold slack at SS or FF. Time the
processor with the derivative's own views.

Scan
~~~~

The chains keep their ports, clocks and scan enables. Chains 0 to 5 hold
3,071 flip-flops each and chain 6 holds 3,068, all on ``clk``, and chain 7
holds 272 on ``hclk``. Chain 6 has an even length, so unlike the others it
does not invert what it shifts.

Pin table of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins_l3.rst

1.1 GHz speed grade
-------------------

The speed grade ``render_engine_1100`` is the two-lane block laid out again
for a 0.909 ns core clock. Its module and every view's cell keep the name
``render_engine``, and its outline, pins, pin order and layers, LEF
obstructions with the open M7 stripes, and M9 supply straps are the two-lane
block's of release 1.5: ``make TOP=render_engine_1100 check-boundary``
compares its abstract and DEF with release 1.5's and finds no difference
(record ``release_1_6``). To take the grade in place of the 1.0 GHz block you
change the following, and nothing in your netlist or floorplan:

- Views: take the files of ``build/spares_1100/views``, built by ``make
  TOP=render_engine_1100 views``. They are named ``render_engine_1100.*``
  (``render_engine_1100.lef``, ``render_engine_1100_SS.lib`` and so on) and
  describe the cell ``render_engine``, so load them in place of the two-lane
  block's, never beside them.
- Clock: ``clk`` at 0.909 ns at SS, with the same uncertainty, and ``hclk``
  at 4.0 ns as before. The port budgets stay in nanoseconds, so the
  rasterizer and the comparator keep theirs, and each port path of the block
  ends or starts at a register with no logic between. The grade's constraints
  count ``rst_n``'s paths from the port edge (Specification, 1.1 GHz speed
  grade).
- Software: ID reads 0x0001_1602, with speed grade 1 in bits 19:16.

Clock insertion
~~~~~~~~~~~~~~~

Measured as for the two-lane block, on the grade's hand-off layout (record
``release_1_6``, ``make TOP=render_engine_1100 integration-tables``):

.. include:: layout_figures_1100.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

The mean arrival on ``clk`` is 241 ps at SS and 153 ps at FF, within 5 ps
of the two-lane block's 245 and 149 ps, and on ``hclk`` 64 and 40 ps. The
earliest arrivals are at the eight SRAM macros, whose clock gates climb the
tree until they lead their input registers by 40 ps at FF, and at the tile
input's beat registers, clocked about 25 ps ahead of the tree (Implementation
document, 1.1 GHz speed grade). Balance your tree as for the two-lane block:
the edge must reach the grade's ``clk`` pin about 241 ps at SS and 153 ps at
FF before the rasterizer's and the comparator's registers, and its ``hclk`` pin
about 64 and 40 ps before the AHB-Lite master's. Sign-off's mean arrival, from
the input of each clock port's driver in the constraints, is 256 ps on ``clk``
and 99 ps on ``hclk`` at SS (record ``release_1_6``).

Power, energy and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade draws 27.29 mW at TT over the steady window of the sustained
workload, run with ``clk`` at 0.909 ns and ``hclk`` at 4.0 ns, with each
256x128 macro counted at 1.65 mW and each 256x32 at 0.55 mW, their specified
power taken to 1.1 GHz. Over the longest image interval of that run,
10,871 cycles at 0.909 ns, that is 269.6 nJ a tile, against 257.6 nJ for the
1.0 GHz block and a bound of 283.3 nJ. The macros take 11.00 mW of it, the
clock tree 6.08 mW, registers 7.35 mW, logic 2.85 mW and leakage 0.23 mW
(record ``release_1_6``). The worst rail's static IR drop in the block is
0.85% (5.93 mV), against 0.75% for the 1.0 GHz block, on the same assumed bump
map; the block's share of the 3% limit stays 1.5%.

Boundary arcs
~~~~~~~~~~~~~

The grade's Liberty views against the two-lane block's of release 1.5 at the
specified port loads, from the tables of the Integration notes' generated
figures (``doc/layout_figures_1100.rst`` against ``doc/layout_figures.rst``,
record ``release_1_6``):

.. list-table::
   :header-rows: 1

   * - arc
     - SS, 1.0 GHz block
     - SS, grade
     - FF, 1.0 GHz block
     - FF, grade
   * - ``image_out_data`` clock to output, latest
     - 604.2 ps
     - 468.9 ps
     - 354.7 ps
     - 273.9 ps
   * - ``image_out_data`` clock to output, earliest
     - 342.3 ps
     - 315.5 ps
     - 202.2 ps
     - 192.8 ps
   * - ``tile_in_data`` setup
     - -43.3 ps
     - +11.0 ps
     - -44.5 ps
     - -29.4 ps
   * - ``tile_in_data`` hold
     - 197.8 ps
     - 197.5 ps
     - 122.6 ps
     - 130.6 ps
   * - ``ahb_rdata`` clock to output, latest
     - 250.8 ps
     - 231.5 ps
     - 131.2 ps
     - 125.0 ps
   * - ``ahb_addr`` setup
     - 498.3 ps
     - 538.0 ps
     - 270.1 ps
     - 282.4 ps

The output register takes 135 ps off ``image_out_data``'s latest
clock-to-output at SS. The tile input's setup grows by 54 ps at SS, because its
beat registers are clocked ahead of the tree to spare hold cells; with the
400 ps budget the path still has room (sign-off's port paths met with the rest).
The bus address's setup grows by 40 ps, well inside the 1.8 ns budget. ``make
TOP=render_engine_1100 grade-arcs`` compares every arc of every port group at
SS, TT and FF and writes ``render_engine_1100_arcs_*.txt`` beside the views:
the largest moves of any table value are at the tables' largest loads and
slews, where the grade's stronger output cells are up to 314 ps faster.

Metal revision
~~~~~~~~~~~~~~

The grade's revision bits are set on its own tie cells, as described under ID
register above.

Compact block
-------------

The compact block ``render_engine_compact`` is the two-lane block of release
1.5 laid out again in a die 159.732 um wide, at the engine row's height of
186.300 um, 83.4% of the two-lane die. Its function, ports, pin order and
layers, clocks, modes, port budgets and register map are the two-lane
block's, and its ID reads 0x0010_1702, with outline variant 1 in bits 23:20
(Interface document). To take it in place of the two-lane block you change the
following:

- Views: take the files of ``build/spares_compact/views``, built by ``make
  TOP=render_engine_compact views``. The cell is ``render_engine_compact``,
  with the two-lane block's ports, so your netlist changes only the cell name
  of each engine.
- Floorplan: the new LEF. Place the engines upright (orientation N) at a pitch
  of 159.744 um along the row, 0.012 um apart, so that the reserved M7
  stripes of neighbouring engines keep the 12.288 um pitch of the tile
  distribution buses and the M7 tracks stay on one grid (Design review, K1).
- Pins: the west pins are where they were, and the east pins keep their y
  and their distance from the east edge. The south group keeps its order and
  pitch and moves 20.544 um west with respect to the die's origin, centred at
  x = 74.244 um. ``make TOP=render_engine_compact check-boundary`` compares
  every pin with release 1.5's DEF (record ``release_1_7``).
- Supply: seven M9 straps of each rail, at the two-lane block's positions
  within the narrower die (VSS at ``X + 8.32 + 21.6 k`` and VDD at
  ``X + 11.52 + 21.6 k`` um, ``k`` from 0 to 6).
- Constraints: the two-lane block's, with ``rst_n`` counted from the port edge
  (Specification, Clocks, resets and modes), in
  ``constraints/render_engine_compact``. The port budgets, clocks and
  uncertainties are unchanged.

Outline and pins
~~~~~~~~~~~~~~~~

.. include:: layout_figures_compact.rst
   :start-after: .. part outline
   :end-before: .. end outline

.. include:: layout_figures_compact.rst
   :start-after: .. part stripes
   :end-before: .. end stripes

Clock insertion
~~~~~~~~~~~~~~~

Measured as for the two-lane block, on the compact block's hand-off layout
(record ``release_1_7``, ``make TOP=render_engine_compact integration-tables``):

.. include:: layout_figures_compact.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

The mean arrival on ``clk`` is 268 ps at SS and 157 ps at FF, 23 and 8 ps
later than the two-lane block's 245 and 149 ps, because the compact tree is
built from BUFx4f and BUFx8 alone and has one more level; on ``hclk`` it is
62 and 38 ps, as there. The earliest arrivals, 127 ps at SS, are at the SRAM
macros, whose clock gates climb the tree until they lead their input
registers by 40 ps at FF, and at the tile input's beat registers, clocked
about 12 ps ahead of the tree (Specification, Compact outline). Balance your
tree so that the edge reaches the compact block's ``clk`` pin about 268 ps at
SS and 157 ps at FF, and its ``hclk`` pin about 62 and 38 ps, before the
rasterizer's, the comparator's and the AHB-Lite master's registers. Engines of
both outlines on one tree therefore need their own insertion delays.

Power, energy and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The compact block draws 23.79 mW at TT over the steady window of the
sustained workload, with each 256x128 macro at 1.5 mW and each 256x32 at
0.5 mW: 258.6 nJ over the longest image interval of that run, 10,871
cycles, against 23.69 mW and 257.6 nJ for the two-lane block. That is 0.07 mW
over the goal of 23.72 mW, the block's one open item (record
``compact_first_layout``). The macros take 10.00 mW, the clock tree 4.83 mW,
registers 6.54 mW, logic 2.41 mW and leakage 0.18 mW (record
``release_1_7``).

The assumed bump map keeps its 50 um pitch and is clipped to the die, so each
rail has three bump columns: VDD on the straps at 33.12, 76.32 and 119.52 um
and VSS at 51.52, 94.72 and 137.92 um, with 36 and 27 feed points. The VDD column at
175 um of the two-lane block falls outside the die, so the accumulator's
straps are fed from 119.52 um. The block's share of the 3% limit stays 1.5%,
which its sign-off configuration holds as a goal:

.. list-table::
   :header-rows: 1

   * - rail, over the steady window
     - worst drop in the block
     - worst within 10 um of the accumulator
   * - VDD
     - 5.39 mV (0.77%), south of the accumulator
     - 5.36 mV (0.77%)
   * - VSS
     - 5.77 mV (0.82%), at lane 0's kernel bank gate
     - 3.52 mV (0.50%)

The accumulator figures come from ``make TOP=render_engine_compact
ir-accumulator``, which reads sign-off's voltage of every supply pin (record
``release_1_7``). With your bump map in the ``[power]`` sources of
``signoff/render_engine_compact.toml``, sign-off gives the drops again.

Area by part
~~~~~~~~~~~~

The compact block's hand-off layout against the two-lane block's of release
1.5, by ``make area-breakdown`` on each (records ``area_breakdown`` and
``release_1_7``):

.. list-table::
   :header-rows: 1

   * - part
     - two-lane block (um²)
     - compact block (um²)
   * - SRAM macros
     - 9,129.1
     - 9,129.1
   * - logic cells
     - 9,349.4
     - 9,323.2
   * - clock tree
     - 171.6
     - 169.4
   * - hold buffers
     - 27.9 (380 cells)
     - 25.4 (362 cells)
   * - repair buffers
     - 233.5
     - 270.5
   * - port buffers and scan output gates
     - 17.3
     - 17.5
   * - taps and end caps
     - 154.5
     - 130.6
   * - spare cells
     - 83.1 (861 cells)
     - 85.1 (882 cells)
   * - empty rows
     - 12,897.1 (density of the rows 43.8%)
     - 7,114.8 (58.5%)
   * - halos and pin-edge margins outside the rows
     - 1,230.2
     - 1,230.2
   * - core
     - 33,293.6
     - 27,495.7
   * - die
     - 35,693.6
     - 29,758.1

The compact core gives up 5,798 um², all of it empty rows: 5,782 um² of the
rows' empty area went, and the cells are within 0.2% of the two-lane block's
apart from 37 um² more of repair buffers on the longer wires and 24 um² fewer
taps in the shorter rows.

Boundary arcs
~~~~~~~~~~~~~

The Liberty arcs of the compact block at the specified loads and slews, from
its views, against the two-lane block's of release 1.5 (``make
TOP=render_engine_compact integration-tables``, record ``release_1_7``):

.. include:: layout_figures_compact.rst
   :start-after: .. part arcs
   :end-before: .. end arcs

.. list-table::
   :header-rows: 1

   * - arc at SS, specified load
     - two-lane block (ps)
     - compact block (ps)
   * - ``image_out_data`` clock to output, max and min
     - 604.2, 342.3
     - 595.3, 363.6
   * - ``tile_in_data`` setup and hold
     - -43.3, 197.8
     - -80.6, 216.0
   * - ``ahb_rdata`` clock to output, max and min
     - 250.8, 174.7
     - 251.3, 168.0
   * - ``ahb_addr`` setup and hold
     - 498.3, 27.4
     - 543.2, 19.8

The tile input's setup falls by 37 ps and its hold rises by 18 ps, because its
beat registers are clocked 12 ps ahead of the tree and the tree is 23 ps later
at SS; both stay inside the port budgets, which sign-off checks. The AHB-Lite
address setup grows by 45 ps, which the 4.0 ns ``hclk`` takes. The image output
moves by 9 ps at most.

``make TOP=render_engine_compact compact-arcs`` compares every table value of
every port group's arcs, at all loads and slews, with the two-lane block's
views. Its largest moves, SS, TT and FF (record ``release_1_7``)::

    tile_in_*   -109.44, -76.61, -73.26 ps on tile_in_data[0] fall_constraint (FF: tile_in_ready fall_transition)
    image_out_* +172.96, -133.31, -164.27 ps on image_out_valid cell_rise and fall_transition
    ahb_*       -121.08, -87.04, -65.05 ps on ahb_addr[4] and ahb_addr[5] fall_constraint
    others      -226.26, -161.28, -121.62 ps on hresetn fall_constraint

These are at the tables' extremes, at the largest loads and slews. Re-time the
processor's paths to the compact block with its own Liberty views; the
constraints are unchanged.

Pin table of the compact block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins_compact.rst
