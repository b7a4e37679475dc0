Control region
==============

Left to the placer, the sequencer and the register interface drifted to the
middle of the core, 78 um from the AHB and clock pins at the south edge
centre, against the floorplan. A 40 x 14 um region now holds both at the south
edge centre. Placement timing did not change, and the AHB paths are short
again.

A one-off global-route probe on this layout (not a flow stage) read setup 0 with
the worst path at +14 ps and hold +3.3 ps. The most crowded routing cell was at
111% and 0.2% of the die was over 100%, so detailed routing was judged
possible on this floorplan.

.. list-table::
   :header-rows: 1

   * - layout
     - WNS (ps)
     - control logic to its pins
   * - free placement
     - 0
     - 78 um
   * - control region
     - 0
     - beside the pins
