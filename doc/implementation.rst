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
final RTL synthesizes to 53,773 cells, and the routed block holds 61,202 with
the clock tree, hold buffers, port buffers and taps (record
``signoff_final``).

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
     - 33,317 um2
     - area / 0.52
   * - least core height
     - about 180 um
     - west stack of 42 + 84 + 42 um of macros, with two 0.96 um gaps and 12 um
       of room for the tile input logic
   * - core
     - 183.11 x 181.98 um
     - square within the row and site grid, above the least height
   * - die
     - 191.6 x 186.3 um
     - core plus 4.32 um at the west and east edges for the stream pins and
       2.16 um at the south and north edges
   * - aspect ratio
     - 1.028
     - at most 1.5

The die grows with each synthesis of the RTL, because the floorplan sizes the
core from the netlist that it reads.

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
of about 925 ps of data path, which closes by sizing and SLVT cells. At
sign-off the worst setup slack is +33.3 ps (FFT stage 3 to stage 4), with the
twiddle product and the detect squarer at +40 ps, and the worst hold slack at
the fast corner is +9.96 ps (record ``signoff_final``). SLVT cells are 8.8% of
all cells, against the limit of 32%.

The port budgets leave 600 ps inside the block for ``tile_in_*``, 500 ps for
``image_out_*`` and 2.2 ns for ``ahb_*``. ``image_out_ready`` goes to the skid
buffer's read pointer and to the registered stall alone, and every output is
driven from a register.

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
tree, grouped by clock leaf: six of 2,144 and one of 2,141 flip-flops on
``clk`` and one of 270 on ``hclk`` (record ``scan_after_tree``). Each scan
output leaves through an AND gate with ``scan_en``, so that it is 0 in
functional mode. Clock gates take ``test_mode`` as their test enable. The Test
document describes the scan shift and reset simulations.

Hierarchy
---------

The block is flat, so there is no level below it and no flat timing across a
hierarchy to check. Sign-off times the one level.
