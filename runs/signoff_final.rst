Final sign-off
==============

``make signoff`` from the committed flow (commit ``6f3c0fb``) ended with
``SIGNOFF OPEN``: 28 checks passed and ``record`` was open, because no run had
been recorded. The project's floorplan check passed 11 of 11, and the scan
shift and reset simulations passed::

    figures: bench_tile_cycles=10871 synth_cells=53773 die_area_um2=35694 core_area_um2=33294
    cell_area_um2=10106 wire_length_um=3.5311e+05 power_mw=34.623 period_ns=1
    setup_slack_ns=0.033331 hold_slack_ns=0.009955 die_aspect_ratio=1.0284
    SIGNOFF OPEN render_engine (not signed off): 28 passed; open: record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup, func, SS
     - +33.3 ps
   * - worst hold, func, FF
     - +9.96 ps
   * - worst setup, shift, SS
     - +103.8 ps
   * - clock latency, skew, slew
     - 243 ps, 23 ps, 27 ps
   * - router and DRC markers
     - 0 and 0 (65,117 stock markers not judged)
   * - cells placed
     - 61,202 (53,773 synthesized)
   * - utilization
     - 58.2%
   * - die
     - 191.6 x 186.3 um, aspect 1.028
   * - power, sustained workload
     - 34.6 mW
   * - static IR drop
     - 1.35% (9.4 mV)
   * - SLVT share
     - 8.8%

0.12% of the routing cells outside the macros are at or above 90% of
capacity. The hot columns are at x 40 to 50 um (the mask spectrum's broadcast
to both kernel multipliers and the kernel bank pins) and x 110 to 120 um (the
corner-turn pins). Routing closed without markers, so nothing was changed
there. The tightest paths are FFT stage 3 to 4 (+33 ps), and the twiddle
multiplier product and the detect squarer (+40 ps).

The IR drop rests on an assumed bump map: 16 um bumps on a 50 um grid for each
rail, the two grids offset by 25 um, each on its rail's nearest M9 strap, with
48 VDD and 27 VSS feed points. The top level's bump data replaces it when it is
known. The macros have only a typical timing view.
