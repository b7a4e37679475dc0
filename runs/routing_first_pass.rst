Routing, first pass
===================

The first pass reached detailed routing. Global routing overflowed 2,005
tracks on its first routes and closed to none. Its tightest spot was at
(46.7, 80.9) um, at 112% of capacity, with 0.2% of the die above 100%. Hold was
-7.86 ps before repair, and 1,635 hold buffers brought it to +10.00 ps, with
WNS and TNS at 0 and 19,660 um2 of cell area.

Detailed routing left one marker after 11 rounds. The router warned that one
pin, ``u_tile_buffer.u_ping0.u_macro/rd_out[0]``, could be entered only
through a routing blockage or too near one (Tools document, Log excerpts),
and its report gave the marker::

    violation type: Metal Spacing  srcs: net:_015920_ inst:u_mask_spectrum.u_ram.u_macro
    bbox = (12.6560, 134.3040) - (12.7550, 134.3520) on Layer M4

The upper tile buffer touched the mask spectrum, and its lowest pin sits 48 nm
above its edge, next to the spectrum's M4 obstruction. The stacked west macros
now stand 0.96 um apart, and the next route had no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - router markers
     - 1
     - 0
