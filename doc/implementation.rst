Implementation
==============

The render engine is built flat at two lanes. The layout scripts in
``flow/`` find every macro and port by query and place them from the data
flow described in the Specification. This document derives the main sizes and
margins and says how the block is put together. Figures name the run that made
them (see ``runs/``).

Lanes and cell count
--------------------

The first full-size synthesis at two lanes gave 52,476 cells, 14,787 of them
registers, with 8,196 um2 of standard cells and 9,129 um2 of macros (record
``first_placement``). Three lanes gave 75,346 cells. Two lanes come nearest to
the planned 50,000 placed cells, so ``LANES`` is 2, with eight macros. The
RTL of release 1.2 synthesizes to 47,775 cells, and the routed block holds
51,718 placed cells with the clock tree, repairs, port buffers and taps
(record ``release_1_2``, broken down under Placed cells).

At two lanes a tile takes five rounds of ``2048 + G`` cycles. The corner turn
starts pass 2 once index 3 of the last pass-1 group has been written, which
gives ``G = 126`` with the FFT's latency of 135 cycles. The sustained period is
``5 x 2,174 = 10,870`` cycles, and the bench measures 10,871 between tile
completions (run ``sustained``), against the limit of 11,520.

Outline
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - cell and macro area
     - 17,325 um2
     - 8,196 + 9,129 from the first synthesis
   * - core area
     - 33,294 um2
     - area / 0.52, rounded to the site and row grid
   * - least core height
     - about 180 um
     - west stack of 42 + 84 + 42 um of macros, with two 0.96 um gaps and 12 um
       of room for the tile input logic
   * - core
     - 182.952 x 181.980 um
     - square within the row and site grid, above the least height
   * - die
     - 191.592 x 186.300 um, 35,693.6 um2
     - core plus 4.32 um at the west and east edges for the stream pins and
       2.16 um at the south and north edges
   * - aspect ratio
     - 1.028
     - at most 1.5

The outline is frozen. The die runs from (0, 0) to (191.592, 186.300) um and
the core from (4.320, 2.160) to (187.272, 184.140) um, 3,388 sites by 674
rows. The floorplan places every macro at a fixed lower left corner, given
below in die coordinates, and every y lies on the 48 nm grid that aligns the
macros' M4 pins with the routing tracks.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - x (um)
     - y (um)
     - orientation
   * - tile buffer ping 0
     - ``u_tile_buffer.u_ping0``
     - 4.320
     - 136.080
     - MY
   * - mask spectrum
     - ``u_mask_spectrum.u_ram``
     - 4.320
     - 51.120
     - MY
   * - tile buffer ping 1
     - ``u_tile_buffer.u_ping1``
     - 4.320
     - 8.160
     - MY
   * - kernel bank, lane 0
     - ``g_lane[0].u_lane.u_kernel_multiplier.u_bank``
     - 46.576
     - 100.128
     - R0
   * - corner turn, lane 0
     - ``g_lane[0].u_lane.u_corner_turn.u_ram``
     - 119.010
     - 100.128
     - R0
   * - kernel bank, lane 1
     - ``g_lane[1].u_lane.u_kernel_multiplier.u_bank``
     - 46.576
     - 2.160
     - R0
   * - corner turn, lane 1
     - ``g_lane[1].u_lane.u_corner_turn.u_ram``
     - 119.010
     - 2.160
     - R0
   * - accumulator
     - ``u_detect_accumulate.u_ram``
     - 170.552
     - 51.120
     - R0

The x of the kernel banks and corner turns shares the width left by the four
macro columns: 22% of it for the kernel multipliers and 48% for the FFTs. The
pins are spread evenly along fixed spans: ``tile_in_*`` along the west stack
from y = 8.19 to 178.11 um, ``image_out_*`` beside the accumulator from 51.15
to 135.15 um, and the south group about the die's centre line at x = 95.796 um.
The Integration document lists every pin.

The floorplan stops with an error when a netlist's cells and macros take more
than 55% of the fixed core, and never grows the die. The clock tree, repairs
and port buffers have added about 7 points in the runs so far, so 55% at the
start keeps the routed block near the 61% that has routed clean. The RTL of
release 1.2 starts at 51.7% and routes at 57.3% (record ``release_1_2``).
Routed utilization counts the placed cells, taps, end caps and macros against
the core, with fill left out, in sign-off and in the floorplan check alike.
The floorplan check holds the die, core and macros to these numbers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - pitch
   * - west
     - ``tile_in_*``
     - 66
     - about 2.8 um along 186 um
   * - east
     - ``image_out_*``
     - 66
     - about 2.8 um along 186 um
   * - south
     - clocks, resets, ``ahb_*``, ``scan_*``, ``test_mode``
     - 112
     - about 1.7 um along 192 um

The AHB pins are centred on the south edge, with the sequencer and the register
interface held in a 40 x 14 um region just inside it (record
``control_region``).

Timing budget
-------------

A 1.0 ns cycle at the slow corner leaves about 850 ps of logic between
flip-flops. The clock uncertainty takes 30 ps, a scan flip-flop's clock to
output about 60 ps and its setup about 25 ps, and the 5% derate about 40 ps of a
full path. Every unit is pipelined to that budget. The tightest path is the
product stage of the FFT's twiddle multipliers, a full 14x14 signed multiply
of about 925 ps of data path, which closes by sizing and SLVT cells. The
stages of the multipliers, the FFT and the accumulator sit behind clock
gates of their own, and between two gated branches the capture clock can
come 35 to 60 ps before the launch clock at SS, the derates on their
unshared parts included (record ``clock_gates_1_1``). The repairs at global
routing and in the ECO therefore aim at 30 ps of setup slack. At sign-off the
worst setup slack is +56.1 ps at SS, from the product stage to the sum
stage of lane 1's first twiddle multiplier, and the worst hold slack is
+4.4 ps at FF, on a scan path into the same multiplier (record
``release_1_2``).
SLVT cells are 13.4% of all cells, against the limit of 32%.

The port budgets leave 600 ps inside the block for ``tile_in_*``, 500 ps for
``image_out_*`` and 2.2 ns for ``ahb_*``. ``image_out_ready`` goes to the skid
buffer's read pointer and to the registered stall alone. Every output is
driven from a register, ``tile_in_ready`` and ``image_out_valid`` through one
AND gate with the core reset.

Clock tree
----------

The tree of ``clk`` is built after detailed placement with a skew limit of
30 ps, so that the port registers stay within the spread that the port
budgets allow. Its leaves are BUFx8 and its upper levels BUFx4f to BUFx12f,
and the clock gates may not be sized to SLVT. Left to choose, the builder
drove half of the ungated leaves of the release 1.2 netlist with BUFx12f and
sized half of the gates to SLVT, which drew 0.8 mW more than release 1.1's
tree (record ``closure_1_2``). The tree of release 1.2 has 870 buffers on
``clk``, and
sign-off reads its latency at SS as 260 ps.

The 324 clock gates of the RTL are sinks of the tree like registers. The
builder balances a gate's clock pin a little ahead of the registers around
it, but not the gate's own branch, which takes 50 to 60 ps at FF where the
gate drives a buffer level and a long leaf net. The registers behind a gate
therefore clock up to 45 ps later or earlier than their neighbours, which
shows as hold buffers on wide words passed between gated branches and as lost
setup on the multipliers' product stages (record ``clock_gates_1_1``). After
the tree, the flow moves each SRAM's clock gate two levels up the tree, so
that the macro clocks about 40 ps ahead of its input registers (Hold
buffers). Moving other gates, copying them and tighter skew limits were
tried and moved the misses elsewhere (record ``closure_1_2``).

Placed cells
------------

The routed block of release 1.2 holds these cells, counted from the final DEF
by ``make cell-breakdown`` (fill cells left out, macros apart):

.. include:: cell_breakdown.rst

.. image:: layout.png
   :width: 500
   :alt: Routed layout of the render engine

The routed block with its spare modules (record ``release_1_4``, ``make
pictures``), with the wires of M2 to M7 and a white square on each spare
module. The cells and wires of release 1.2 are unchanged under them: the
tile buffers and mask spectrum on the west edge, the lanes' macros in two
columns, the accumulator on the east edge and the control logic at the
centre of the south edge. The M7 stripes kept free for the processor's buses run
from south to north.

Hold buffers
------------

An SRAM input holds for 50 ps after the macro's clock, and the macros' typical
view is derated by 10%. Balanced with its input registers, each macro missed
hold on every pin by up to 27 ps, and the first layouts took about three
buffers a pin, 3,000 of the 4,466 hold buffers of record ``signoff_final``.
After the tree is built, the flow moves each SRAM's clock gate two levels up
the tree, which clocks the macro about 40 ps ahead of its input registers and
meets that hold with wire. The write paths into a macro are short, and its
read path gains the time.

The repairs then pad hold only where it misses: to 0 ps at the tree, 3 ps at
global routing and 5 ps at the ECO, and the last two ECO passes run one corner
a session, as sign-off times it. The 5 ps are kept for the processor's flat
timing, which can read hold a few ps worse than the block alone. The record
``hold_buffers`` gives the classes of endpoints before and after. The 284
hold buffers of release 1.0 are mostly on the tile input (the specified hold
window of 0 ps after the mean clock arrival, against beat registers clocked
up to about 20 ps later) and on scan paths between clock leaves.

Release 1.1 held 1,329. The SRAM wrappers' write-data registers hang below
clock gates of their own, and the tree clocks those branches 20 to 45 ps
after the registers that form the words at FF, so 784 buffers delayed those
paths (record ``clock_gates_1_1``). Release 1.2 holds 380 (the
classes are in record ``hold_buffers``). The repairs use the kit's hold cells,
HB1xp67 to HB4xp67, which delay an end by about 15 to 40 ps at FF in one
cell where a small buffer gives about 15. The write data still clocks 20 to
35 ps after its sources at FF, but only the accumulator's takes hold cells
(64). On the other wrappers the data paths of this placement cover the gap,
and the lateness of the gated branches itself stays (record
``closure_1_2``). The
flow's extraction loads the tile inputs' nets about 10% more than sign-off's,
so the ECO's hold repair opens their window 5 ps early. ``make signoff``
fails when the final DEF holds more than 400 hold cells.

Power
-----

Sign-off's power check runs the bench's ``sustained`` run (seed 1) on the
routed netlist and gives the power at TT in mode ``func``, with each 256x128
macro counted at 1.5 mW and each 256x32 at 0.5 mW as specified. It counts the
activity over the steady window that the bench prints, from the completion of
the first of six tiles to that of the last (``steady_from_ns`` to
``steady_to_ns``, five tile periods), and the energy per tile is that power
times the tile period. Releases 1.0 to 1.2 were signed off over the whole
run.

``make power-table`` reads sign-off's reports and writes the tables below
(``doc/power_tables.rst``): power by group and by unit, and for
each clock gate the registers and macros behind it and the share of clock
edges that it passes on the workload. Each column names its run and whether
it was measured over the whole run or over the steady window. Release 1.0
(record ``release_1_0``) is the baseline, release 1.1 (record
``release_1_1``) recovered the power, release 1.2 (record ``release_1_2``) is
the current layout, and run ``power_window`` measured that layout over the
window (record ``power_window``). To build the tables again you need a
sign-off folder of each run, for the releases from checkouts of ``6a5c143``,
``c6c28df`` and ``3d88f13``:

.. code-block:: sh

   make power-table POWER_RUNS="release_1_0=OLD/build/signoff/render_engine \
       release_1_1=PREVIOUS/build/signoff/render_engine release_1_2=RELEASE/build/signoff/render_engine \
       power_window=build/signoff/render_engine"

.. include:: power.rst

In release 1.0 the registers drew 15.78 mW and the clock network 7.70 mW of
the 34.70 mW, and most of it did no work. The FFT delay lines shifted every
entry on every cycle, since the stage gates pass every edge, and their 6,944
registers drew 9.72 mW. The SRAM wrappers loaded their data registers on
every running edge, although a macro is written or read on at most 6.5% of
the edges, and the kernel multiplier reloaded the products of operands that
hold for four edges in five. Three RTL changes remove that work (Design
review, P1 to P3), and each was measured alone on a full layout (record
``power_recovery``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - registers, mW
     - clock network, mW
     - total, mW
   * - ``release_1_0``
     - baseline
     - 15.78
     - 7.70
     - 34.70
   * - ``power_delay_line``
     - FFT delay lines as rings of gated entries
     - 7.67
     - 5.70
     - 25.06
   * - ``power_sram_wrapper``
     - SRAM data registers clocked only for an access
     - 5.71
     - 5.11
     - 22.46
   * - ``power_kernel_multiplier``
     - multiplier stages gated, by the valid tags in the kernel multiplier
     - 5.32
     - 4.44
     - 21.40

Every change is bit-identical at the ports, leaves the tile period and the
FFT's latency as they were, and adds no stage behind the skid buffer. The
read multiplexers of the rings add about 0.4 mW of combinational logic. The
logic besides the macros fell from 24.70 to 11.40 mW, against release
1.1's goal of 29.0 mW in all.

Over the whole run release 1.2 drew 21.38 mW, within release 1.1's 21.4 mW,
and over the steady window it draws 23.69 mW, within the windowed goal of
23.72 mW. Its netlist gave a new placement, on which the tree builder
first drove half of the ungated leaves with BUFx12f and sized half of the
clock gates to SLVT, for 22.17 mW. The flow now builds the leaves from BUFx8
and bars SLVT clock gates (Clock tree, record ``closure_1_2``).

What is left is mostly work. The macros' 10.0 mW are the specified figures,
an estimate. The clock tree buffers drive about 1,600 ungated registers
(1,327 on ``clk`` and 274 on ``hclk``) and the clock pins of 324 gates. The FFTs' head and output registers and the
twiddle multipliers take every edge, because the pipeline's advance stays
high between tiles, and a gate on the FFT's activity could take a further
part of that. Leakage is 0.17 mW, so the Vt mix is no lever.

Routing layers
--------------

Signals route on M2 to M7. A third of the M7 tracks is kept free for the
processor's tile distribution buses: 16 stripes of 64 tracks (4.096 um), one
every 192 tracks (12.288 um), across the whole die, as routing obstructions.
The power grid has rails on M1 and M2, straps on M5 and M6, M7 straps only in
the gaps between the stripes, and a mesh on M8 and M9. The M9 straps are the
block's supply pins.

Scan
----

Every flip-flop but the five of the two reset synchronizers is swapped for a
scan flip-flop after the floorplan. Eight chains are stitched after the clock
tree, grouped by clock leaf: six of 2,151 and one of 2,149 flip-flops on
``clk`` and one of 272 on ``hclk`` (record ``release_1_2``). Each scan
output leaves through an AND gate with ``scan_en``, so that it is 0 in
functional mode. Clock gates take ``test_mode`` as their test enable. The Test
document describes the scan shift and reset simulations.

Three-lane derivative
---------------------

The derivative ``render_engine_l3`` is built by the same flow with
``make TOP=render_engine_l3``, in ``build/flow_l3``. Its settings that differ
from the two-lane block's stand in ``flow/level_render_engine_l3.tcl``, and
the two-lane block's in ``flow/level_render_engine.tcl``.

Size
~~~~

The first synthesis of the three-lane level gave 68,254 cells, 21,757 of them
registers, with 11,622 um2 of standard cells, against 47,775 cells and 15,332
registers at two lanes. The routed layout holds 73,803 placed cells with the
clock tree, repairs and port buffers, and 7,044 taps and end caps (record
``l3_first_layout``). That is within 2% of the planned 75,000 placed cells, so
the planned size stands. The figure of 75,346 cells that the plan quotes came
from the RTL before the power changes of release 1.1. The RTL of release 1.3,
with the lane hold, synthesizes to 68,192 cells, and its routed layout holds
73,609 placed cells and 7,044 taps and end caps (record ``release_1_3``).

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - cell and macro area
     - 23,560 um2
     - 11,622 um2 of cells and 11,938 um2 of macro outlines, eight 256x128
       and two 256x32
   * - core area
     - 45,313 um2
     - area / 0.52, near square on the row and site grid
   * - core
     - 212.976 x 212.760 um
     - 3,944 sites by 788 rows
   * - die
     - 221.616 x 217.080 um, 48,108 um2
     - the two-lane block's margins of 4.32 um west and east and 2.16 um south
       and north
   * - aspect ratio
     - 1.021
     - at most 1.5
   * - band for lane 2
     - 44.7 um
     - between the north macros (bottom at 130.896 um) and the south macros
       (top at 86.160 um)

A core of the least height that the west stack allows would close lane 2's
band to about 14 um, so the core is kept square. The starting utilization is
52.0%.

The macros are placed by rule in ``flow/level_render_engine_l3.tcl``. The
mask spectrum, lane 2's two macros and the accumulator stand on the centre
line, the tile buffers above and below the mask spectrum, lane 0's macros on
the north edge and lane 1's on the south edge. The kernel banks of lanes 0
and 1 keep the two-lane block's 25.5 um for their multipliers east of the
west stack. Lane 2's kernel bank stands one channel of 8.64 um (two pin
strips) east of them, and lane 2's corner turn one channel west of the
corner turns of lanes 0 and 1, which leave 30.8 um for detect and accumulate
west of the accumulator. Every y lies on the 48 nm pin grid.

.. list-table::
   :header-rows: 1

   * - macro
     - x (um)
     - y (um)
     - orientation
   * - tile buffer ping 0
     - 4.320
     - 151.488
     - MY
   * - mask spectrum
     - 4.320
     - 66.528
     - MY
   * - tile buffer ping 1
     - 4.320
     - 23.568
     - MY
   * - kernel bank, lane 0
     - 46.576
     - 130.896
     - R0
   * - corner turn, lane 0
     - 153.056
     - 130.896
     - R0
   * - kernel bank, lane 1
     - 46.576
     - 2.160
     - R0
   * - corner turn, lane 1
     - 153.056
     - 2.160
     - R0
   * - kernel bank, lane 2
     - 71.936
     - 66.528
     - R0
   * - corner turn, lane 2
     - 127.696
     - 66.528
     - R0
   * - accumulator
     - 200.576
     - 66.528
     - R0

The pins keep their edges and the two-lane block's rules: ``tile_in_*`` along
the west stack, ``image_out_*`` beside the accumulator and the south group
about the die's centre line. Eighteen M7 stripes of 4.096 um every 12.288 um
start 4.288 um from the west edge, so that neither end of the die leaves more
free M7 than the gap between two stripes. The M8 and M9 mesh and the M7
straps between the stripes follow the two-lane rules.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The derivative's tree is larger, and its upper levels run on longer wires.
With the two-lane settings, an SRAM's clock gate moved two buffer levels up
the tree clocked the macro only 15 to 27 ps ahead of its write-data registers
at FF, against 37 to 54 ps at two lanes, and the first layout held 1,190 hold
cells, 839 of them at SRAM inputs. The derivative moves its SRAM gates three
levels up, which left 714, mostly on wide words passed from ungated leaves
into gated branches (the corner turns' and the accumulator's write data, the
skid buffer and the transposes). A skew bound of 20 ps, where the two-lane
block has 30, balances those branches more closely and leaves 577 hold cells,
within the derivative's limit of 600, for 1,401 clock buffers against 1,157.
Moving the late gates themselves up the tree took 1,716 (record
``l3_first_layout``).

The lane hold (Design review, R14) changed the netlist. With the same tree
settings the release layout holds 318 hold cells and 1,274 clock tree
buffers. The hold cells fall into these classes of endpoint, counted at FF on
the flow's extraction (record ``release_1_3``):

.. list-table::
   :header-rows: 1

   * - class
     - hold cells
     - endpoints
   * - SRAM input
     - 19
     - 10
   * - other register
     - 88
     - 87
   * - port
     - 84
     - 68
   * - scan shift
     - 127
     - 99
   * - total
     - 318
     - 264

The derivative's sign-off goals ask for 40 ps of setup slack at SS and 4 ps
of hold slack, and sign-off reads some of its paths a few ps worse than the
flow does, so its repairs keep wider margins than the two-lane block's. Setup
is repaired to 45 ps at global routing and in the ECO, because the repair to
30 ps left five paths into the FFT twiddle multipliers below 40 ps. Hold is
repaired to 7 ps in every ECO pass, with 2 ps more hold uncertainty at the
kernel banks' write-data registers, because sign-off read the scan shift
paths between neighbouring flops up to 2.2 ps worse than the flow, and the
banks' read-merge-write path 1.5 ps worse (records ``l3_first_layout`` and
``l3_lane_hold``).

The path from ``rst_n`` to ``image_out_valid`` starts at the clock's mean
arrival, which the larger tree puts later than at two lanes. The setup
repairs therefore bound ``rst_n``'s paths 15 ps tighter, and the ECO rebuilds
the gate that synthesis builds at ``image_out_valid``, INV(OR4(~rst_n, ...)),
as NOR2(~rst_n, OR3(...)). That leaves one NOR2 between the reset's inverter
and the port buffer, where the repairs had only resized the OR4 (record
``l3_lane_hold``). These settings are the derivative's own, and the two-lane
block's final DEF stays equal to release 1.2's.

At sign-off the worst setup slack is +49.6 ps at SS, from an eigenvalue
register of detect and accumulate to one of its lane 0 products, and
``rst_n`` reaches ``image_out_valid`` with +60.9 ps. The worst hold slack is
+5.3 ps at FF, on a scan path in lane 0's FFT (record ``release_1_3``).

Layout pictures
~~~~~~~~~~~~~~~

.. image:: units_l3.png
   :width: 600
   :alt: Placement of the three-lane derivative's units, macros and M7 stripes

The placed cells of the derivative coloured by unit, without the wires, on
the ID layout of release 1.5 (record ``id_eco``, ``make TOP=render_engine_l3
unit-picture``), with the spare cells in magenta and a frame round each
module, and the cells and modules that the ID register uses in blue. The tile
buffers and the mask spectrum stand on the west edge, lane 0 fills the
north-west and the north-east corner, and lane 1 the south. Lane 2 lies in
the band between its two macros on the centre line and reaches north between
lane 0's macro columns, with a small group beside the lower tile buffer.
Detect and accumulate lies west of the accumulator, with the output stage
beside it, and the control logic at the centre of the south edge.

.. image:: layout_l3.png
   :width: 500
   :alt: Routed layout of the three-lane derivative

The routed derivative with the wires of M2 to M7 and a white square on each
spare module (record ``release_1_4``, ``make TOP=render_engine_l3
pictures``). The pins line the west, east and
south edges, and the 18 M7 stripes kept free for the processor's buses run
from south to north across the whole die.

.. image:: congestion_l3.png
   :width: 500
   :alt: Routing congestion of the three-lane derivative after global routing

The use of the routing resources in each routing cell of the derivative,
from a global route of the layout that the flow's global routing stage
leaves (record ``release_1_3``, ``make TOP=render_engine_l3 pictures``). The
macros block the lower layers and show at the top of the scale. The flow's
first global routes were 2,222 tracks short on 1,766 gcell edges, and its
routes after repair had no overflow. The tightest spot, at (60.4, 75.2) um
in the multiplier band west of lane 2's kernel bank, was at 113% of what
detailed routing can fill, and 0.1% of the die was above 100%.

Power
~~~~~

Sign-off measures the derivative's power as it does the two-lane block's,
over the steady window of the sustained run, which at three lanes spans five
intervals between images, the first of 8,697 cycles and four of the sustained
period of 8,696 (68,251 to 111,732 ns). The energy per tile is the windowed
power times the longest interval, 8,697 cycles. The first layout drew
34.01 mW, or 295.8 nJ a tile against the goal of 283.3 nJ, because lanes 1 and 2 ran
through the forward round with no work and lane 2 through the last inverse
round with no kernel (run ``l3_skew_20``). The sequencer now holds such a
lane from 255 cycles after the round starts (Design review, R14). The
release layout draws 30.84 mW, so a tile takes 30.84 mW x 8,697 ns =
268.2 nJ, 1.04 times the two-lane block's 257.5 nJ (record
``release_1_3``).

The hold shows in the clock gates. The FFT stage gates pass 78.8% of the
edges, where at two lanes they pass every edge, and lane 2's FFT draws
1.21 mW against 2.04 and 1.58 mW in lanes 0 and 1. The clock tree buffers
draw 6.05 mW against 4.16 mW at two lanes, for the larger tree. The macros'
13.0 mW are the specified figures, so every figure here is an estimate.

``make TOP=render_engine_l3 power-window`` measured the same layout again
over tiles 2 to 5 and gave 31.59 mW, +2.43% from sign-off's figure, within
its 3% (record ``power_window``). The tables below split sign-off's figure by
group, by unit and by clock gate, for the release 1.3 layout and for the
spare ECO's layout of release 1.4. They are written from the sign-off folders
of the two release runs:

.. code-block:: sh

   make TOP=render_engine_l3 power-table \
       POWER_RUNS="release_1_3=RELEASE_1_3/signoff/render_engine_l3 release_1_4=build/signoff/render_engine_l3_spares"

.. include:: power_tables_l3.rst

Hierarchy
---------

Each block is flat, so there is no level below it and no flat timing across a
hierarchy to check. The derivative's top instantiates ``render_engine`` as
``u_render_engine`` and nothing else, and its configuration names no hardened
block, so sign-off reads the whole derivative as one flat level.

Layout of every level
---------------------

Every level is laid out from its own synthesis of the current RTL through
the whole flow, and its spares are then laid into its routed layout by an ECO
that follows the spare rules of ``flow/spares.toml`` (Spare cells). That spare
layout is the hand-off of every level, and the level's own sign-off
configuration signs it off. The 1.0 GHz levels build from the ID register's
patched RTL, as the grade and the compact block build from their own, so
their ID register is synthesized logic and no spare is rewired.

.. list-table::
   :header-rows: 1

   * - level
     - design file
     - routed layout
     - hand-off layout
     - sign-off configuration
   * - ``render_engine``
     - ``designs/render_engine_id.json``
     - ``build/flow``
     - ``build/spares``
     - ``signoff/render_engine.toml``
   * - ``render_engine_l3``
     - ``designs/render_engine_l3_id.json``
     - ``build/flow_l3``
     - ``build/spares_l3``
     - ``signoff/render_engine_l3.toml``
   * - ``render_engine_1100``
     - ``designs/render_engine_1100.json``
     - ``build/flow_1100``
     - ``build/spares_1100``
     - ``signoff/render_engine_1100.toml``
   * - ``render_engine_compact``
     - ``designs/render_engine_compact.json``
     - ``build/flow_compact``
     - ``build/spares_compact``
     - ``signoff/render_engine_compact.toml``

``make spares`` lays the spares into the routed layout, and ``make signoff``
writes the level's patched sources, signs off the hand-off layout and runs
the project's floorplan check, scan and reset simulations, equivalence of the
hand-off netlist, hold cell count and spare check on it. Add ``TOP`` for a
level other than the two-lane block.

The current RTL holds a register that no released layout has (the
sequencer's ``config_stale``), so no level is a metal-only change of its
released layout. ``make check-boundary`` therefore compares each level's
hand-off views with its own layout of the last release: release 1.5's ID
layout for the 1.0 GHz levels, release 1.6's for the grade
and release 1.7's for the compact block. You build those layouts and their
views with a checkout of that release and give its build folder as
``RELEASED_BUILD``. The outline, pins, pin order, supply pins and straps must
be equal, and obstructions may change. ``make grade-arcs`` and ``make
compact-arcs`` compare the boundary arcs of the grade and of the compact block
with the two-lane block's views of the same build (``build/spares/views``).

The release 1.3 base check, the spare ECO of release 1.4 on the release 1.3
layouts and the metal-only ID ECO of release 1.5, with its path and budget
reports, are not part of the build. Their scripts and configurations stay in
the tree and run at commit ``a6dcb88``:

- ``flow/id_eco.tcl``, ``flow/id_paths.tcl``, ``flow/id_routed_paths.tcl``,
  ``flow/net_timing.tcl`` and ``flow/id_closeup.tcl``;
- ``scripts/id_plan.py``, ``scripts/id_synth_patch.py``,
  ``scripts/id_budget.py``, ``scripts/id_taps.py``,
  ``scripts/id_routed_paths.py``, ``scripts/check_id_connections.py`` and
  ``scripts/rerouted_nets.py``;
- ``tools/synth_like.tcl``;
- ``signoff/render_engine_id.toml``, ``signoff/render_engine_l3_id.toml``,
  ``signoff/render_engine_spares.toml`` and
  ``signoff/render_engine_l3_spares.toml``;
- the tests in ``tests/id`` but ``test_compare_liberty_arcs.py``, which
  ``make ci-spares`` runs.

Spare cells
-----------

This section describes the spare ECO of release 1.4 on the routed layouts of
release 1.3, not the current build, which lays the same modules by the same
rules into each level's own routed layout (Layout of every level).

Release 1.4 lays spare cells into both released layouts, so that a later
logic change can be made in the metal and via layers alone. The spares go in
as an ECO on each level's routed database of release 1.3, and ``make
check-base`` checks that the level's final DEF is the one signed off, byte
for byte. ``make spare-plan`` derives the plan from the released DEF and
``flow/spares.toml``, and ``make spares`` takes filler out under each planned
cell, places the spares fixed, ties their inputs, routes the ties and fills
again. No signed-off cell moves,
resizes or goes, and the clock tree, hold cells and signal wires stay as
signed off. Add ``TOP=render_engine_l3`` for the derivative. The figures
below come from the plans of that ECO (record ``spare_eco``).

Module content
~~~~~~~~~~~~~~

Each module holds 19 logic cells and a tie-low and a tie-high cell, a small
mix of what a control fix needs. Every master is the kit's LVT cell
(``_ASAP7_75t_L``), the Vt of most of the logic, so the spares lower the
SLVT share a little.

.. list-table::
   :header-rows: 1

   * - cell
     - drive
     - in a module
   * - inverter (INV)
     - x1, x3
     - 2, 1
   * - buffer (BUF)
     - x2, x4
     - 2, 1
   * - NAND2, NOR2
     - x1
     - 2, 1
   * - AND2, OR2
     - x2
     - 1, 2
   * - AOI21, OAI21, AOI22, OAI22
     - x1
     - 1 each
   * - XOR2, XNOR2
     - x1
     - 1 each
   * - AO22, the two-input multiplexer with a select and its inverse
     - x1
     - 1
   * - tie-low, tie-high
     - x1
     - 1 each

Every input of a module's logic cells is tied to the module's own tie nets
(``spare_<module>_low`` and ``spare_<module>_high``) and every output is
left open, so a spare draws only leakage, loads no clock and starts no timed
path. Modules are named ``spare_gCC_RR`` for grid column CC and line RR and
``spare_dNN`` for the group beside the register interface, and their cells
``spare_<module>_<type>_<k>``.

There are no spare flip-flops. A register with its clock tied off is an
unclocked register to the flow's constraint check and to sign-off's, and the
chain stitcher stops on a flop clocked from neither clock. Clocked from
``clk``, two flip-flops a module (about 80 at two lanes) would draw about
0.08 mW, where the power goal leaves 0.03 mW, and would have to join the
scan chains (Design review, E1). A change
that needs a new register is therefore not metal-only. It needs a new
netlist and layout from placement on, and its own sign-off.

Amount and grid
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - 
     - ``render_engine``
     - ``render_engine_l3``
   * - grid pitch
     - 26 um
     - 30 um
   * - grid points
     - 49 (7 x 7)
     - 49 (7 x 7)
   * - points moved off a macro or pin band
     - 10, by up to 8 um
     - 26, by up to 18 um
   * - points left out
     - 12
     - none
   * - grid modules
     - 37
     - 49
   * - modules beside the register interface
     - 4
     - 5
   * - modules
     - 41
     - 54
   * - spare cells
     - 861
     - 1,134
   * - inputs tied
     - 1,640
     - 2,160
   * - share of the placed cells
     - 1.7% of 51,718
     - 1.5% of 73,609

The grid starts half a pitch inside the core's lower left corner and runs at
the pitch in x and y. A point that falls in a macro, or in the 8 um band in
front of a macro's pin edge, moves to the nearest open place within half a
pitch in x and in y that stays 3 um clear of those areas and of the core
edge. A point with no such place is left out: at two lanes these are six
points in the corner turns' column and three each in the columns of the mask
spectrum and the accumulator. Each cell of a module then takes a run of
filler sites within 6 um of its point in x and y, with one free site on each
side so that its pins keep their access. The sites of every macro and of its
pin band are barred, so no module stands under or between the pins of a
macro.

The denser group stands beside the register interface and the sequencer at
the south edge centre, where a control change is likeliest. Its points are
(80, 9), (92, 9), (104, 9) and (92, 20) um at two lanes, and (96, 9), (108,
9), (120, 9), (108, 20) and (96, 20) um at three, among the register
interface's registers, which span x = 76 to 113 um and 91 to 129 um and y =
3 to 17 um at either level.

Sites and coverage
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - 
     - ``render_engine``
     - ``render_engine_l3``
   * - filler sites taken
     - 5,699
     - 7,506
   * - spare cell area
     - 83.1 um2
     - 109.4 um2
   * - filler cells taken out, and placed again in the gaps
     - 3,329 and 757
     - 4,388 and 1,045
   * - utilization before and after
     - 56.85% and 57.10%
     - 57.38% and 57.62%
   * - farthest logic cell from a module's point
     - 25.5 um
     - 26.1 um
   * - logic cells within 20 um of a module's point
     - 98.7% of 51,718
     - 99.1% of 73,609

The plan's utilization counts the logic cells and macros against the core,
without taps, end caps and fill, so it reads below the routed utilization of
the release (57.3% and 57.8%). The spares add 0.25 and 0.24 points. The
cells farther than 20 um from a module's point lie beside the macros, where
grid points were moved away or left out: at two lanes west of the corner
turns and of the accumulator, and at three lanes mostly west of lane 2's
kernel bank.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change rewires spares and nets only. It moves, resizes, swaps,
adds and removes no cell, and routes the changed nets on M1 to M7 outside
the reserved M7 stripes. To use a spare, you disconnect its inputs from the
module's tie nets and connect them and its output to the nets of the change.
Since no hold cell can be added, a new path that misses hold can only
be padded with spare buffers (Design review, E3).

ID register on the spares
-------------------------

This section describes the ID register of release 1.5, mapped onto the
spares of release 1.4's layouts, not the current build, in which the ID
register is synthesized logic (Layout of every level).

Release 1.5 adds a read-only ID register at offset 0x000C, now unmapped, as
the first metal-only change on the spare ECO's databases, so that software
can tell the two blocks apart. A word read there gets OKAY with no wait state
and the value below. A write gets ERROR, as for STATUS, and any other access
at 0x000C gets ERROR as before.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - ``render_engine``
     - ``render_engine_l3``
   * - 3:0
     - lane count
     - 2
     - 3
   * - 7:4
     - metal revision
     - 0
     - 0
   * - 11:8
     - release, minor
     - 5
     - 5
   * - 15:12
     - release, major
     - 1
     - 1
   * - 31:16
     - zero
     - 0
     - 0
   * - 
     - value
     - 0x0000_1502
     - 0x0000_1503

The mapping below was made on paper before the change, from the register
interface's RTL and the released netlists (run ``id_register_map``). The
change adds no register, which is what lets it be metal-only. The budget
counts the four AO22 of the metal revision bits as well, as the plan wires
them (run ``id_budget_1_5``).

Gates
~~~~~

In the RTL, 0x000C joins the list of read hits (CONTROL, STATUS,
OUTPUT_SHIFT and the eigenvalues), so that a read there loads the read data
instead of raising the error, and the read data takes the value there. Both
released netlists keep that list as one net, the OR of the four hits, which
drives two loads: the load of the read data and the error of an unmapped
read. One AO22 ORs the new decode into that net and takes over both loads,
which makes it the error qualifier as well. The read data multiplexer then
gives zero in every bit, since no existing hit is set, and a data term sets
the bits that read 1 through one OR2 at each bit's D input. Each bit of the
metal revision field takes an AO22 instead, whose tied input sets the bit
(Mapping). The data term takes the fabric reset, because those gates sit
behind the registers' own synchronous reset.

.. list-table::
   :header-rows: 1

   * - term
     - gates
     - inputs
     - ``render_engine``
     - ``render_engine_l3``
   * - read decode of 0x000C
     - NAND2, NAND2, NOR2
     - address bits 3 and 2, the zero decodes of bits 15:8 and 7:4
     - 3
     - 3
   * - hit list and error qualifier
     - AO22
     - the decode, the zero decode of bits 1:0, the OR of the read hits
     - 1
     - 1
   * - data term
     - NAND2 and NOR2, and an AND2 at three lanes
     - the default-phase read term, the decode, the fabric reset
     - 2
     - 3
   * - read data bits that read 1, outside bits 7:4
     - OR2 each
     - the data term, the bit's existing D input
     - 4
     - 5
   * - metal revision bits 7:4
     - AO22 each
     - the data term, the bit's tie, the bit's existing D input
     - 4
     - 4
   * - all
     - 
     - 
     - 14
     - 16

By master the change takes 3 NAND2, 2 NOR2, 5 AO22 and 4 OR2 at two lanes,
and 3 NAND2, 2 NOR2, 1 AND2, 5 AO22 and 5 OR2 at three, where the
derivative's netlist keeps the default-phase read term as two nets. The
paper mapping of run ``id_register_map`` left out the revision bits and
counted 10 and 12 gates. ``make id-budget`` now stops when its count
differs, master by master, from the plan's.

``flow/id_register.toml`` names the nets of each released netlist that the
change taps. ``make id-taps`` (with ``TOP`` for the level) reads the netlist,
simulates the logic in front of the response, phase and read data registers
over 8,192 random bus cycles, and checks that each tap net carries its
function and that the change on those nets gives what the RTL with the ID
register gives at every one of those registers. Both levels pass, with 47 ID
reads among the cycles. This is a screen, not a proof: the equivalence check
of the release 1.5 configurations proves the change.

Timing
~~~~~~

The new paths start at ``ahb_addr``, which arrives 1.8 ns after the clock's
mean arrival at the registers, so in the 4 ns ``hclk`` cycle less 120 ps of
uncertainty and the registers' setup they have about 2.04 ns. At FF the
address has no input delay. The released layouts' own paths from the ports
into those registers are the base (``make id-paths``, on the flow's
extraction of each release layout, one corner a session):

.. list-table::
   :header-rows: 1

   * - level
     - from, to
     - setup at SS
     - cells, wire
     - hold at FF
     - cells, wire
   * - ``render_engine``
     - ``ahb_addr``, read data
     - +1,502.0 ps
     - 16, 72 um
     - +44.6 ps
     - 4, 38 um
   * - 
     - ``ahb_addr``, response
     - +1,565.9 ps
     - 14, 105 um
     - +79.6 ps
     - 8, 37 um
   * - 
     - ``ahb_addr``, phase
     - +1,551.0 ps
     - 14, 107 um
     - +62.0 ps
     - 5, 71 um
   * - 
     - ``hresetn``, read data
     - +1,617.5 ps
     - 14, 115 um
     - +75.6 ps
     - 7, 91 um
   * - ``render_engine_l3``
     - ``ahb_addr``, read data
     - +1,485.9 ps
     - 16, 73 um
     - +54.0 ps
     - 6, 57 um
   * - 
     - ``ahb_addr``, response
     - +1,593.4 ps
     - 11, 67 um
     - +69.8 ps
     - 7, 41 um
   * - 
     - ``ahb_addr``, phase
     - +1,582.5 ps
     - 12, 67 um
     - +70.3 ps
     - 7, 41 um
   * - 
     - ``hresetn``, read data
     - +1,649.2 ps
     - 12, 94 um
     - +87.5 ps
     - 6, 112 um

Each new path is a chain of spare gates between a tap and a register. Its
gates' delays come from the kit's LVT tables at SS and FF, with the next
gate's pin and its share of the route as load and the constraints' derates.
One gate into a like gate's pin takes these delays (10 um of wire at SS,
none at FF):

.. list-table::
   :header-rows: 1

   * - gate
     - SS, late
     - FF, early
   * - NAND2x1
     - 35.1 ps
     - 5.7 ps
   * - NOR2x1
     - 29.4 ps
     - 7.2 ps
   * - AND2x2
     - 36.9 ps
     - 11.2 ps
   * - OR2x2
     - 38.3 ps
     - 11.8 ps
   * - AO22x1
     - 46.3 ps
     - 11.4 ps
   * - AOI22x1
     - 34.8 ps
     - 6.2 ps
   * - INVx1
     - 27.8 ps
     - 4.8 ps
   * - BUFx2
     - 34.8 ps
     - 11.3 ps

For setup, the chain is added to the latest arrival at its registers, from
the port or through the net of the read hits, with a route from the module
nearest those registers out to the farthest of them and back. For hold, it is
added without wire to the arrival behind the port's input buffer, where every
new path starts, and to the least delay from the read hits' net onwards.
Both are bounds whatever logic stands in front of a tap. At revision 0 the
tie of a revision AO22 blocks the data term's path through it, but a revision
step only moves that tie, so the budget times these paths as live. The table
gives the worst end of each path (run ``id_budget_1_5``):

.. list-table::
   :header-rows: 1

   * - level
     - new path
     - gates
     - route
     - setup at SS
     - hold at FF, at least
   * - ``render_engine``
     - decode to hit list
     - 3
     - 57 um
     - +1,375.5 ps
     - +67.0 ps
   * - 
     - bits 1:0 to hit list
     - 1
     - 45 um
     - +1,441.4 ps
     - +57.5 ps
   * - 
     - decode to data
     - 5
     - 69 um
     - +1,323.9 ps
     - +27.4 ps
   * - 
     - read term to data
     - 3
     - 57 um
     - +1,384.8 ps
     - +16.0 ps
   * - 
     - reset to data
     - 2
     - 51 um
     - +1,537.2 ps
     - +6.5 ps
   * - 
     - decode to revision
     - 5
     - 69 um
     - +1,315.6 ps
     - +28.0 ps
   * - 
     - read term to revision
     - 3
     - 57 um
     - +1,375.4 ps
     - +16.6 ps
   * - 
     - reset to revision
     - 2
     - 51 um
     - +1,526.7 ps
     - +6.9 ps
   * - ``render_engine_l3``
     - decode to hit list
     - 3
     - 42 um
     - +1,374.0 ps
     - +56.5 ps
   * - 
     - bits 1:0 to hit list
     - 1
     - 30 um
     - +1,432.7 ps
     - +47.0 ps
   * - 
     - decode to data
     - 4
     - 48 um
     - +1,354.6 ps
     - +27.7 ps
   * - 
     - read term to data
     - 4
     - 48 um
     - +1,354.6 ps
     - +27.7 ps
   * - 
     - reset to data
     - 3
     - 42 um
     - +1,552.3 ps
     - +18.2 ps
   * - 
     - decode to revision
     - 4
     - 48 um
     - +1,346.9 ps
     - +28.6 ps
   * - 
     - read term to revision
     - 4
     - 48 um
     - +1,346.9 ps
     - +28.6 ps
   * - 
     - reset to revision
     - 3
     - 42 um
     - +1,544.3 ps
     - +19.0 ps

An AO22 can also be made as an AOI22 and an inverter of the same module
(Modules within reach). The budget times every path through an AO22 that way
as well, with the inverter and a further 6 um of route (run
``id_budget_forms``):

.. list-table::
   :header-rows: 1

   * - level
     - new path, AO22 as AOI22 and INVx1
     - gates
     - route
     - setup at SS
     - hold at FF, at least
   * - ``render_engine``
     - decode to hit list
     - 4
     - 63 um
     - +1,355.3 ps
     - +66.6 ps
   * - 
     - bits 1:0 to hit list
     - 2
     - 51 um
     - +1,420.6 ps
     - +54.8 ps
   * - 
     - decode to revision
     - 6
     - 75 um
     - +1,298.3 ps
     - +27.7 ps
   * - 
     - read term to revision
     - 4
     - 63 um
     - +1,355.2 ps
     - +16.2 ps
   * - 
     - reset to revision
     - 3
     - 57 um
     - +1,505.3 ps
     - +6.8 ps
   * - ``render_engine_l3``
     - decode to hit list
     - 4
     - 48 um
     - +1,359.1 ps
     - +56.1 ps
   * - 
     - bits 1:0 to hit list
     - 2
     - 36 um
     - +1,417.8 ps
     - +44.3 ps
   * - 
     - decode to revision
     - 5
     - 54 um
     - +1,335.5 ps
     - +27.3 ps
   * - 
     - read term to revision
     - 5
     - 54 um
     - +1,335.5 ps
     - +27.3 ps
   * - 
     - reset to revision
     - 4
     - 48 um
     - +1,531.8 ps
     - +17.7 ps

Setup keeps at least 1.29 ns at either level, since the existing bus paths
take about 0.54 ns of the 2.04 ns and the longest chain, the decode into a
revision AO22 made as an AOI22 and an inverter, adds 204 ps, 17 ps more than
with the AO22. The form is faster at FF than the AO22, so its hold bounds are
up to 2.7 ps lower. The extra load on the tap nets, one gate pin and its wire
each, is small against that.

Hold padding
~~~~~~~~~~~~

A metal-only change adds no hold cell, so the only padding for a new path is
the spare buffers beside the register interface: 21 BUFx2 and BUFx4 at two
lanes and 24 at three lie in the modules within reach. One BUFx2 delays a
path by 11.7 ps at FF with the early derate, so a path needs one buffer for
each 11.7 ps, or part of it, by which its hold falls short of the 4 ps goal.
On paper no path falls short. The lowest bound is +6.5 ps, on the reset to
data path at two lanes (+17.7 ps at three, on the reset's path into a revision
AO22 made as an AOI22 and an inverter), and it leaves out the reset's inverter in front of
the tap and every wire, so the change's own timing at FF will read more.

Modules within reach
~~~~~~~~~~~~~~~~~~~~

``make id-paths`` also counts, in the spare ECO's DEF, the modules whose
centre lies within 25 um of a register of the register interface: at two
lanes 7 of 41 (``spare_d00`` to ``spare_d03``, ``spare_g02_00``,
``spare_g03_00`` and ``spare_g03_01``), and at three lanes 8 of 54
(``spare_d00`` to ``spare_d04``, ``spare_g02_00``, ``spare_g03_00`` and
``spare_g04_00``). The plan asks that they cover the change at least twice
over.

A gate of the change can take its own master or an equivalent form made of
other spares of one module, which ``flow/id_register.toml`` lists: AO22 as an
AOI22 followed by an INVx1, and OR2 and AND2 as an AO22 with tied inputs.
``make id-budget`` evaluates each form against the Liberty functions of its
masters over every input value and stops on one that is not equivalent. Each
module within reach then gives the change its own masters first and builds
the forms from the cells left, each cell used once. The budget reports both
covers and fails when the cover with forms is below twice over (run
``id_budget_forms``).

.. list-table::
   :header-rows: 1

   * - master
     - in the change, two and three lanes
     - two lanes, direct
     - two lanes, with forms
     - three lanes, direct
     - three lanes, with forms
   * - NAND2x1
     - 3, 3
     - 14, 4.7 times
     - 14, 4.7 times
     - 16, 5.3 times
     - 16, 5.3 times
   * - NOR2x1
     - 2, 2
     - 7, 3.5 times
     - 7, 3.5 times
     - 8, 4.0 times
     - 8, 4.0 times
   * - AND2x2
     - none, 1
     - 7
     - 7
     - 8, 8.0 times
     - 8, 8.0 times
   * - AO22x1
     - 5, 5
     - 7, 1.4 times
     - 14, 2.8 times
     - 8, 1.6 times
     - 16, 3.2 times
   * - OR2x2
     - 4, 5
     - 14, 3.5 times
     - 14, 3.5 times
     - 16, 3.2 times
     - 16, 3.2 times

In its own master the AO22 is covered only 1.4 times at two lanes and 1.6 at
three. The modules were sized on the paper mapping's one AO22, before the
revision bits were counted, and they are placed and signed off in release
1.4, so no metal-only step can add an AO22 within reach. Each module also
holds an AOI22 and two INVx1, which give a second AO22, so the cover with
forms is 2.8 and 3.2 times and ``make id-budget`` passes at both levels. The
tied AO22 adds nothing to the OR2 and AND2, because every AO22 within reach
goes to the change's own AO22s first.

The first plan gave each module one OR2 and two NOR2, and the modules within
reach then covered the OR2 only 1.8 times at two lanes and 1.6 times at
three, short of twice over (record ``id_register_map``). A constant read term
takes one OR2 for each bit that reads 1, so the plan was changed before the
spares were placed: each module now holds two OR2 and one NOR2, with the same
21 cells on the same sites.

Metal-only ECO of the ID register
---------------------------------

This section describes the layouts of release 1.5, not the current build, and
its targets run at commit ``a6dcb88`` (Layout of every level).

Release 1.5 makes the ID register on the spare ECO's databases of release
1.4, as the first metal-only change. Every cell of those layouts keeps its
master, place and orientation, fill included, and only wires and vias
change. ``make signoff`` still rebuilds both 1.4 databases first, and ``make
check-base`` shows their DEFs byte-equal to release 1.4's
(``runs/release_1_4.sha256``) as well as the flow's to release 1.3's.

Patches and reference netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is a patch in ``eco/rtl.patch``: the register interface
decodes 0x000C, adds it to the read hits and returns the ``ID`` parameter
there, and the top sets that parameter from the lane count, the release and
a metal revision of 0. The bench change is ``eco/tb_render_engine.patch``,
and the derivative's bench is derived from the patched two-lane bench by
``scripts/derive_bench.py`` and then given ``eco/tb_render_engine_l3.patch``,
which sets its lane count. ``make eco-sources`` applies them to copies in
``build/eco`` with ``scripts/apply_patch.py``, which fails and writes nothing
when a hunk does not match at the line that it names. The released files in
``rtl/`` and ``tb/`` stay as they are.

Sign-off's equivalence check compares the ECO netlist with a reference
netlist of the patched RTL. A fresh build of the patched RTL rebuilds one FFT
multiplier of the two-lane block (lane 0's first twiddle product) in another
form, and the check then left its 23 product registers undecided, also with
three times its time. The reference is therefore the released synthesis
netlist with the same change made on it (``scripts/id_synth_patch.py``,
``build/id/eco_synth/synth.v``): the gates of the plan as new cells, their
taps named as in that netlist (the layout's input buffers traced back to the
ports), and the same loads moved. ``make id-synth-equiv`` proves that
reference equal to the patched RTL with the project's equivalence checker,
and ``make equiv-final`` proves the hand-off netlist equal to it as well.
Both take their hints from a build of the patched RTL, which ``make
id-synth`` makes after building the released RTL again with its choices
written (``tools/synth_like.tcl``), a build that must give the released
netlist byte for byte.

Mapping
~~~~~~~

``make id-plan`` writes the plan (``build/id/plan.txt`` and ``plan.json``)
from the spare ECO's DEF and ``flow/id_register.toml``. Each gate of the
paper mapping, and an AO22 for each of the four metal revision bits, takes
the free spare of its master nearest the cells that it joins, read data
gates first. Every gate lies within 5.4 um of a register interface cell.

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine``
     - ``render_engine_l3``
   * - spare gates used
     - 14 in 5 modules
     - 16 in 5 modules
   * - by master
     - 3 NAND2, 2 NOR2, 5 AO22, 4 OR2
     - 3 NAND2, 2 NOR2, 1 AND2, 5 AO22, 5 OR2
   * - pins rewired
     - 53
     - 60
   * - nets changed, of which new
     - 40, 14
     - 44, 16
   * - modules used
     - ``spare_d00`` to ``spare_d03``, ``spare_g03_00``
     - ``spare_d00`` to ``spare_d03``, ``spare_g03_00``

The revision bits cost four AO22 more than the paper mapping. Each bit's AO22
ORs the data term, gated by the revision bit's tie, into the bit's D input:
its first pair is the revision bit (A1, on the module's tie-low net for 0)
and the data term, its second pair the bit's D net and the module's tie-high
net. A later revision step sets a bit by moving that one A1 pin from the
module's tie-low net to its tie-high net, and needs no other gate and no new
path (Integration notes, Spare cells). The existing read hits and the D nets
keep a load each, so no signed-off gate loses its load.

Route
~~~~~

``make id-eco`` runs ``flow/id_eco.tcl`` on each level's ``final.odb`` of
the spare ECO. It creates the new nets, rewires the plan's pins (lifting
each spare's ``dont_touch`` for the edit and setting it back), takes the
wires off every changed net and routes them incrementally on M2 to M7 with
M1 for pin access, outside the reserved M7 stripes. The detailed route runs
without timing, so that no repeater can cure an antenna, and the script
stops if any cell's master, place, orientation or status has changed. It
takes under a minute at either level.

``make check-id-connections`` compares both DEFs pin by pin with the plan:
every changed pin is planned, and every planned change is made. At two lanes
the router moved no other net. At three lanes it moved the pin access of
three nets that the change does not touch (``_058891_``, ``_059016_`` and
``net2461``) by up to 36 nm, and ``make id-rerouted-nets`` times them before
and after. Their setup slack at SS moved by 35 to 131 ps on the flow's
extraction, more than their wire explains, because they lie on paths that now
run through the new gates. Routing the changed nets first moved two other
nets at three lanes and one at two, so the script keeps the plain route.

The change adds 285.7 um of wire at two lanes and 292.1 um at three, of
which the new nets take 164.9 um and 184.1 um.

.. image:: id_closeup.png
   :width: 600
   :alt: Routed close-up of the two-lane block's register interface with the ID register's nets

The two-lane block's register interface after the change (record ``id_eco``,
``make id-closeup``), about 33 by 29 um at the centre of the south edge, with
the wires of M1 to M7 in grey. The new nets are yellow, the rewired existing
nets cyan (the tie nets of the used modules among them), and each used spare
is marked in magenta with its module's count.

.. image:: id_closeup_l3.png
   :width: 600
   :alt: Routed close-up of the derivative's register interface with the ID register's nets

The same close-up of the derivative (``make TOP=render_engine_l3
id-closeup``).

Timing of the change
~~~~~~~~~~~~~~~~~~~~

``make id-paths`` gives the paper budget and then times the routed layout
through every pin of every gate of the change, setup at SS and hold at FF in
sessions of one corner, on sign-off's extraction where a sign-off run of the
ID layout has left it (``flow/id_routed_paths.tcl``,
``scripts/id_routed_paths.py``). It fails if a path misses the setup goal of
40 ps or the hold goal of 4 ps, or if a revision AO22's tied-off pin carries
a timed path. On the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine``
     - ``render_engine_l3``
   * - paper, run ``id_budget_forms``: worst new setup, least hold bound
     - +1,298.3 ps, +6.5 ps
     - +1,335.5 ps, +17.7 ps
   * - routed, record ``id_eco``: worst setup and hold of paths from the bus
       ports and ``hresetn``
     - +1,376.8 ps, +49.9 ps
     - +1,354.1 ps, +57.9 ps
   * - routed, record ``id_eco``: worst setup of any path through the change
     - +587.9 ps
     - +570.2 ps
   * - spare buffers used as hold padding
     - none
     - none

The routed hold is far above the paper's bound, which left out every wire
and the input buffers in front of the taps. The worst setup of any path
through the change is an existing path into a read data bit's D input, the
kernel read data from the core's domain, which now also passes the bit's
OR2 or AO22.

Spares left near the register interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modules within 25 um of the register interface (7 at two lanes, 8 at
three) keep these spares for a later metal fix, from the plan's report:

.. list-table::
   :header-rows: 1

   * - masters
     - ``render_engine``
     - ``render_engine_l3``
   * - ``INVx1``, ``BUFx2``
     - 14 each
     - 16 each
   * - ``INVx3``, ``BUFx4``, ``AND2x2``, ``AOI21x1``, ``OAI21x1``,
       ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1``
     - 7 each
     - 8 each (``AND2x2`` 7)
   * - ``NAND2x1``
     - 11
     - 13
   * - ``OR2x2``
     - 10
     - 11
   * - ``NOR2x1``
     - 5
     - 6
   * - ``AO22x1``
     - 2
     - 3

That is enough for another decode of about the ID register's size, or for
hold padding of its paths with up to 14 and 16 buffers. Only 2 and 3 AO22
are left in their own master, but with an AOI22 and an inverter of each
module 9 and 11 can be mapped there, which is more than another change with
five AO22 needs.

1.1 GHz speed grade
-------------------

The grade is the two-lane block laid out again at 0.909 ns (Specification,
1.1 GHz speed grade). Its build folders are ``build/flow_1100`` (synthesis to
the routed and repaired layout) and ``build/spares_1100`` (the hand-off layout
with spares); ``make TOP=render_engine_1100`` selects them.

Path table
~~~~~~~~~~

The released two-lane layout timed at 0.909 ns on sign-off's extraction failed
at 157 ``clk`` endpoints, by up to 34.9 ps (record ``grade_paths``, ``make
grade-paths``). They lie in the complex multipliers (88 endpoints), the
accumulator (61) and the FFT butterflies (8). Their paths are 22 to 29 cells
deep, adder trees and carry networks that synthesis built for 1.0 ns, some as
ripple chains of LVT full adders, and the clock tree takes 16 to 33 ps from
the worst of them. No failing path carries more than one buffer, so placement
and the floorplan are not the cause. Among the ports, ``image_out_data`` had
+20.4 ps through the skid buffer's three-way select.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - cause
     - change
   * - synthesis
     - synthesis at the grade's clock, at high effort
   * - sizing and Vt
     - none in the scripts: synthesis and the repairs pick SLVT where the clock
       asks (21.4% of the cells in release 1.6, against 13.2% in the 1.0 GHz block)
   * - clock tree
     - skew bound 15 ps against 30 ps, and each SRAM's clock gate climbed up
       the tree until it leads its input registers by 40 ps at FF
   * - port hold
     - the tile input's beat registers clocked 22 ps ahead of the tree
   * - RTL
     - ``image_out_data`` from an output register, with no stage added inside
       a lane
   * - constraints
     - ``rst_n`` counted from the port edge, in both modes

The skew bound and the SRAM lead came from the hold cells of the first layout
(628 against the bound of 400), and the beat gate from the port cells of the
second (record ``grade_first_layout``). The revision ties are kept through the
placement repair and placed in the control region (Design review, V1). The
layout of release 1.6 takes 355 hold cells, with setup +64.3 ps at SS and hold
+4.2 ps at FF at sign-off (record ``release_1_6``). The grade's layout is built at 4
threads. A run from the floorplan on at 4 threads gave the same final DEF as
the run that had placed at 8.

Layout pictures
~~~~~~~~~~~~~~~

.. image:: layout_1100.png
   :width: 600
   :alt: Routed layout of the 1.1 GHz grade with spares

The grade's hand-off layout with its spares, wires on M2 to M7 (``make
TOP=render_engine_1100 pictures``, record ``release_1_6``, the layout
``grade_ties`` of record ``grade_first_layout``).

.. image:: units_1100.png
   :width: 600
   :alt: Placement of the grade's units, macros, spares and M7 stripes

Its placed cells coloured by unit (``make TOP=render_engine_1100
unit-picture``, record ``release_1_6``). The units stand where the two-lane block's do, because the
floorplan, regions and macros are that block's.

.. image:: congestion_1100.png
   :width: 600
   :alt: Routing congestion of the grade's global routes

Congestion of the global routes after repair. The busiest edge uses 102% of
what detailed routing can fill, west of lane 1's kernel bank, and the
detailed router left no violation.

Compact block
-------------

The compact block is the two-lane block laid out again in a die 159.732 um
wide (Specification, Compact outline). Its build folders are
``build/flow_compact`` (synthesis to the routed and repaired layout) and
``build/spares_compact`` (the hand-off layout with spares); ``make
TOP=render_engine_compact`` selects them, at 4 threads.

Floorplan
~~~~~~~~~

The area breakdown of release 1.5's two-lane layout (record
``area_breakdown``) found 12,897 um² of empty rows, 38.7% of the core, of
which 8,779 um² lie in the three channels between the macro columns. The
compact floorplan keeps the macro columns, orientations and halos and narrows
the channels to
16.0, 41.0 and 27.2 um (west, middle and east). The trial placed and globally
routed release 1.5's synthesis in that core (record ``compact_trial``): 1,763
overflowing tracks in the first routes and none after repair, with the
tightest area at 104%. Moving 2 um from the west channel to the east one
raised the first routes' overflow to 2,298 and the tightest area to 115%, so
the first widths were kept. The control region moved onto the middle channel
with the south pins.

Clock tree and power
~~~~~~~~~~~~~~~~~~~~

Six clock trees were judged on power before routing and on hold cells by
global route (record ``compact_first_layout``). The kept tree is built from
BUFx4f and BUFx8 under the 30 ps bound, with the SRAM gates 40 ps ahead at FF
and the tile input's beat gate 12 ps ahead. Its layout met every sign-off goal
but power, 23.788 mW against 23.72 mW; five further attempts did not bring it
under (Power, and the same record).

Layout pictures
~~~~~~~~~~~~~~~

.. image:: layout_compact.png
   :width: 500
   :alt: Routed layout of the compact block with spares

The compact block's hand-off layout with its spares, wires on M2 to M7 (``make
TOP=render_engine_compact pictures``, record ``release_1_7``).

.. image:: congestion_compact.png
   :width: 500
   :alt: Routing congestion of the compact block's global routes

Congestion of its global routes after repair (same run).
