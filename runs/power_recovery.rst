Power recovery
==============

Release 1.0 drew 34.70 mW on the sustained workload (record ``release_1_0``),
10.00 mW of it the macros' specified power. Sign-off's table of instances,
summed by unit and by clock gate (``make power-table``), showed where the
rest went:

.. code-block:: text

   group, mW                      release_1_0
   registers                          15.78
   clock network                       7.70
   combinational logic                 1.22

   gates                                   count  registers  edges passed  register mW
   no gate, clk                                     4083      100.0%        5.258
   g_lane[*].u_lane.u_fft.u_stage1.u_clock_gate  2  3640      100.0%        4.802
   g_lane[*].u_lane.u_fft.u_stage2.u_clock_gate  2  1848      100.0%        2.514
   g_lane[*].u_lane.u_fft.u_stage3.u_clock_gate  2   952      100.0%        1.303

The five stage gates of each FFT pass every edge, because the pipeline's
advance stays high between tiles too, and the delay lines behind them
shifted every entry on every edge: 6,944 registers and 9.72 mW. The SRAM
wrappers loaded their 1,616 data registers on every running edge (2.00 mW,
on the ungated tree), and the kernel multiplier's product stages reloaded
the products of operands that changed on one edge in five. Each cause was
fixed in the RTL alone and measured on a full layout, with the flow and the
constraints unchanged, in the order below (Design review, P1 to P3).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - synthesized cells
     - starting utilization
     - setup, SS (ps)
     - hold, FF (ps)
     - hold buffers
     - power (mW)
   * - ``release_1_0``
     - ``6a5c143``
     - 53,964
     - 52.0%
     - +47.2
     - +4.0
     - 284
     - 34.70
   * - ``power_delay_line``
     - ``98ea8ce``
     - 51,126
     - 52.8%
     - +57.3
     - +2.8
     - 285
     - 25.06
   * - ``power_sram_wrapper``
     - ``f6f9da7``
     - 49,122
     - 52.2%
     - +38.8
     - +2.1
     - 599
     - 22.46
   * - ``power_kernel_multiplier``
     - ``4d5d181``
     - 47,898
     - 51.7%
     - +21.9
     - +4.9
     - 1,329
     - 21.40

Slack comes from ``signoff run --only slack,electrical``, and power from
``signoff run --only power``, on the routed layout of each commit; both
checks passed every item in every run. Routing ended with no overflow and
no router violation in each.

The delay lines became a head register and a ring of ``DELAY - 1`` gated
entries, so that 28 registers a stage take an edge. Their registers fell
from 1.3 uW to under 0.1 uW each, and the clock network lost the leaves
below the stage gates, which now feed only the head and output registers.
The ring's read multiplexers cost 0.45 mW of combinational logic and took
the starting utilization from 52.0% to 52.8%; dropping the wrappers' and
multipliers' hold multiplexers brought it back to 51.7%.

The SRAM wrappers clock their write data only for a write and their read
data only on the first running edge after a read. The new gates pass 0.3% to
6.5% of the edges. The kernel multiplier clocks each product stage only
behind a valid tag, on 19.7% of the edges.

.. code-block:: text

   group, mW       release_1_0  power_delay_line  power_sram_wrapper  power_kernel_multiplier
   registers           15.78          7.67              5.71               5.32
   clock network        7.70          5.70              5.11               4.44
   combinational        1.22          1.67              1.64               1.64
   total               34.70         25.06             22.46              21.40

Hold buffers
------------

The hold buffers grew from 285 to 1,329. At FF, 784 of them sit on paths
into the SRAM wrappers' write-data registers, from the registers that form
the word (``u_mask_spectrum.word``, the accumulator slots, the kernel bank's
read data for its read-modify-write). Those registers now hang below the
write gate, whose branch the tree builder clocked up to about 50 ps after
the branch of their source, for example 194 ps against 142 ps at FF for a
kernel bank word. Level balancing of the tree (``clock_tree_synthesis
-balance_levels``) was tried on the same placement and gave the same layout
byte for byte, so the buffers stay. They are 2.5% of the placed cells, and
the buffers added in layout drew 0.47 mW in all, no more than with 285 hold
buffers, since the words they carry change only for a write. A gate placed
beside the leaf of its source registers could remove most of them; that was
not tried.

Setup slack fell from +57.3 to +21.9 ps over the three runs. The worst
endpoints of the release 1.1 layout are the product registers of the
twiddle and kernel multipliers, which the third change put behind gates of
their own, and a butterfly between two stage gates. On each of them the
capture clock comes 33 to 59 ps before the launch clock, the derates on the
unshared parts of two gated branches included, so the fall is the clock skew
that the new gates brought, not the spread of placement (record
``clock_gates_1_1``).
