Scan chains after the clock tree
================================

The chains had been ordered by location before the clock tree, so 3,805 hold
buffers sat on scan inputs between flip-flops on different clock leaves. The
chains are now stitched after the tree and grouped by clock leaf, with the same
rules: chains 0 to 6 on ``clk``, chain 7 on ``hclk``, none ending on a
synchronizer's first stage. No chain changes clock edge or domain, so no lockup
latch is needed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers at the clock tree
     - 6,634
     - 3,263
   * - hold buffers at global routing
     - 1,709
     - 672
   * - cell area at global routing
     - 19,660 um2
     - 19,352 um2

Setup at global routing read -64 to -86 ps before repair, which repair closed
to 0 each time.
