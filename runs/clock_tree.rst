Clock tree
==========

The clock tree stage built ``clk`` and ``hclk`` from their south-edge ports and
repaired setup at the slow corner and hold at the fast one, with the SDC read
again after the tree so that port budgets count from the mean clock arrival.
The tree's latency ran from 247.9 to 268.9 ps, a skew of 20.9 ps, and the hold
repair inserted 7,149 buffers (the stage's log lines are in the Tools
document, Log excerpts)::

    wns max 0.00
    worst slack min 9.97

On the latest RTL (53,967 cells) the same stage gave setup 0, hold +9.78 ps,
6,634 hold buffers and 59% utilization (58.1% without taps). SLVT cells are
8.3% of the total.

3,805 of the hold buffers sit on scan inputs, because the chains were ordered
by location before the tree existed, so neighbouring flops on a chain can hang
on different clock leaves. Ordering the chains by clock leaf after the tree is
the next change.
