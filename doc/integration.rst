Integration notes
=================

The render engine is delivered as a flat hard macro, ``render_engine``, with
its GDS, LEF, Liberty views for the slow, typical and fast corners, the final
netlist, SPEF and one SDC for each mode. ``make views`` builds them from a
clean checkout into ``build/flow/views``. This document lists what you need to place, connect and time
the macro in the processor.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pins, west edge
     - ``tile_in_*``
   * - pins, east edge
     - ``image_out_*``
   * - pins, south edge
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_*``, ``scan_*``,
       ``test_mode``
   * - signal layers used inside the block
     - M1 to M7
   * - M7 tracks left free for the tile distribution buses
     - one third of the tracks, in evenly spaced stripes across the whole block,
       open in the LEF
   * - power
     - VDD and VSS straps on M9 are the block's supply pins, fed from the
       processor's M9 and bumps. M8 and M9 carry only the power mesh.

The stripes' positions and widths are in the LEF as the gaps between the
block's M7 obstructions. Route the tile distribution buses only in those gaps.

Timing
------

The block's port budgets assume the rasterizer next to its west edge and the
comparator across the engine row on its east edge. Inputs and outputs count
from the mean arrival of ``clk`` at the block's registers. The Liberty views
carry the resulting arcs.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``tile_in_*``
     - ``clk``
     - 400 ps input and output delay
   * - ``image_out_*``
     - ``clk``
     - 500 ps output delay on data and valid, 500 ps input delay on ready
   * - ``ahb_*``
     - ``hclk``
     - 1.8 ns input and output delay
   * - ``rst_n``
     - none
     - asynchronous; it also reaches ``tile_in_ready`` and ``image_out_valid``
       through one gate each

``clk`` and ``hclk`` are asynchronous to each other, and the block
synchronizes every signal between them. Drive both from the south edge.

Resets and streams
------------------

The tile input and the image output carry no framing. The block counts 128
beats to a tile on the input and 144 beats to an image on the output.

- After ``rst_n`` has been low, the rasterizer must start a new tile with the
  first beat that it offers, and the comparator must take the next beat as the
  first of an image. A core reset drops every tile in flight, so the
  processor must also restart the images that it expected.
- ``hresetn`` alone resets only the register interface. The block finishes
  the tiles that it has started and then stops, and the streams stay in step.
- Kernels survive a core reset but not a power cycle. Software reloads them
  after power-up, and may need to reload only the eigenvalues and
  ``OUTPUT_SHIFT`` after a fabric reset, which returns those registers to 0.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode``
high. There are eight chains: chains 0 to 6 on ``clk`` and chain 7 on
``hclk``. Their lengths are in the Implementation document. The two reset
synchronizers' flip-flops are not on a chain. Each scan output is gated with
``scan_en``, so it reads 0 in functional mode and shows its chain only while
``scan_en`` is high.

Power
-----

The block drew 34.6 mW on the sustained workload at the typical corner, with
each 256x128 macro counted at 1.5 mW and each 256x32 at 0.5 mW. Its static IR
drop was 1.35% with feed points under assumed bumps (16 um bumps on a 50 um
grid for each rail, on the M9 straps). The drop in the processor's grid adds
to the block's own, so the 3% limit must be shared out between the two
levels.
