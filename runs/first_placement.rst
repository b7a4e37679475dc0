First placement
===============

The first full-size synthesis at two lanes gave 52,476 cells, 14,787 of them
registers, and 16,932 um2 of area with 9,129 um2 of macros. That is within 5%
of the planned 50,000 cells, so ``LANES`` stays at 2 (three lanes synthesized
to 75,346 cells). The outline was derived from this count at 52% starting
utilization.

After the scan swap, global placement ended with an overflow of 0.0997 and
missed the clock on the FFT twiddle multipliers (the placer's own lines are in
the Tools document, Log excerpts)::

    tns max -3044.20
    wns max -68.41

Every failing path ran from a stage output or a twiddle register of
``fft_pipeline`` into the product registers of ``complex_multiplier``
(``product_rr``, ``product_ri``, ``product_ir``, ``product_ii``, bits 24 to 27):
a full 14x14 signed multiply of about 30 full-adder levels, 930 to 980 ps.
The next paths were the eigenvalue product of ``detect_accumulate`` and the
kernel multiplier's product stage.

Detailed placement with repair by sizing and Vt swaps closed setup on this
netlist. The eigenvalue product was then split so that each stage holds one
carry chain, which removed it from the worst paths for about 1,100 cells. The
twiddle product was left in one stage, because it closed after repair, and
it stays the tightest path to watch at routing.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - global placement
     - -68.4
     - -3,044
     - 
   * - detailed placement and repair
     - 0 (worst +23)
     - 0
     - 56%

Not checked in this run: routing, hold after the clock tree.
