Second full sign-off
====================

``make signoff`` passed 28 checks: setup +42.0 ps, hold +10.0 ps, 34.7 mW, IR
drop 1.35%, no DRC or router marker. ``record`` still failed.

The project's reset simulation failed::

    unknown cycles: ... scan_out 623 (chains 01111111)

Seven chains end on datapath registers that have no reset, so in functional
mode their scan outputs stayed unknown after reset. Each scan output is now
gated with ``scan_en`` (an AND2) and then buffered.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - reset simulation
     - fail
     - pass
   * - scan shift simulation
     - pass
     - pass
