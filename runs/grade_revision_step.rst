Metal revision step of the 1.1 GHz grade
========================================

The grade's four metal revision bits (ID[7:4]) come from the tie-low cells
``u_low_0`` to ``u_low_3`` of the wrapper ``u_metal_revision``, beside a
tie-high cell ``u_high`` whose net has no load. A revision step sets bit k by
moving the load pins of ``u_low_k``'s net onto ``u_high``'s net. ``make
grade-revision-step`` makes that step for bit 0 on a copy of the hand-off
netlist and reads ID at gate level with the grade's testbench (``+test=registers
+seed=6``, zero delay, 4 threads). The testbench is the grade's bench patch on
the ID register's bench copy, with its instance line naming ``render_engine``,
the grade's module.

First hand-off netlist
----------------------

The step refused the grade's hand-off netlist (``build/spares_1100/final.v``,
SHA-256 ``2ff496469b8b55a09bb115a5e8930cb9b3e6dd5fa8bd477a7af7a120f64f10e3``,
DEF SHA-256 ``d76223c3c441f007c7641e947d07ea8e8798bb5f92b06912b667d057ed2364cd``)
and wrote no copy::

    u_metal_revision/u_low_0 TIELOx1_ASAP7_75t_L, L on _019715_
    u_metal_revision/u_high TIEHIx1_ASAP7_75t_L, H on \u_metal_revision/_01_
    revision step: FAIL tie cells missing from the netlist: u_metal_revision/u_low_1,
    u_metal_revision/u_low_2, u_metal_revision/u_low_3. ...

The grade's netlist after global placement still had all five cells, and the
one after detailed placement had only ``u_low_0``. The placement repair had
removed three tie cells and moved their loads to the nearest one, so net
``_019715_`` fed four inverters (``_055524_``, ``_055654_``, ``_055686_`` and
``_055718_``), each of which reaches only the D input of one of the read data
registers ``ahb_rdata[4]`` to ``ahb_rdata[7]``. Moving the loads of that net
would have set all four bits, and ID would have read revision 15. The
unchanged netlist, run by hand with the same helpers and testbench, read
0x0001_1602 and passed with ``+id_revision=0`` in 480 s.

The fix makes the wrapper's cells ``dont_touch`` before the repair in the
detailed placement script (commit ``7016a0b``). The flag stays in the database
from there on. The grade was then rebuilt in the work tree from synthesis to
the spare layout (``make spares TOP=render_engine_1100 THREADS=4``, 16 minutes),
and its netlist keeps all five cells, each on a net of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - first hand-off
     - rebuilt with the fix
   * - tie-low cells in ``u_metal_revision``
     - 1
     - 4
   * - loads on bit 0's tie-low net
     - 4
     - 1
   * - step of bit 0
     - refused
     - one pin moved
   * - instances, of which logic and spares
     - 503,732, 53,529
     - 503,647, 53,734

Step on the rebuilt netlist
---------------------------

Netlist ``build/spares_1100/final.v`` of the rebuilt layout, SHA-256
``ed30031752ff2792a41edc16cdccf6f6522cc41128e5e2916e13140557f24a0d``, DEF
SHA-256 ``9728e2a0c7d43dbc903501655b580f69efa9069cb36859ca718a135ddc031a24``.
The step moved one pin, and the copy differs from the netlist in that line
alone::

    _055524_/A at (97.038, 19.980) um, 222.8 um from u_metal_revision/u_high
    moved _055524_/A (INVx1_ASAP7_75t_L) from _019715_ to \u_metal_revision/_01_

The same script found exactly one load for each of the other bits. Every one
is the A input of an inverter (``_055654_``, ``_055686_``, ``_055718_`` for
bits 1 to 3) beside its tie-low cell, about 222 to 224 um from ``u_high``.

.. list-table::
   :header-rows: 1

   * - netlist
     - expected revision
     - ID read
     - result
     - time
   * - rebuilt, unchanged
     - 0
     - 0x0001_1602
     - BENCH PASS
     - 628 s
   * - stepped copy
     - 1
     - 0x0001_1612
     - BENCH PASS
     - 552 s
   * - stepped copy
     - 0
     - 0x0001_1612
     - BENCH FAIL, 5 errors, all on the revision field, as required
     - 619 s

The whole target took 31 minutes. The failing run is the check seen failing
on a bad input, and the target passes only when it fails on the revision
check alone::

    [588] ERROR ID metal revision is 1 in the first read, expected 0
    BENCH FAIL: 5 errors in registers

Not checked
-----------

The step was made on the netlist only. The new wire from ``u_high`` to the
moved pin was not routed, extracted or timed, and it would run about 223 um
across the block, because the placement leaves ``u_high`` near the top right
corner, far from the readers by the register interface. Bits 1 to 3 were
stepped by the script but not simulated. The rebuilt layout serves this step
alone: its flow figures are in the table of runs, and sign-off was not run on
it. The released levels were not rebuilt after the placement change, which
matches no cell there (a probe showed the empty selection to be silent).

Hand-off netlist of release 1.6
-------------------------------

The layout of release 1.6 (record ``release_1_6``) also keeps the five ties in
the control region beside the register interface. Its netlist
``build/spares_1100/final.v`` has SHA-256
``591ddcde08535a7c883f336b2fad4ceafdc0076a5a2f8b583b12ff7804286f06``, and the same file of the work tree's layout
``grade_ties``, byte-equal, was stepped by the same target
(``REVISION_NETLIST`` pointing at it)::

    u_metal_revision/u_low_0 at (101.736, 16.740) um, u_metal_revision/u_high at (87.426, 11.610) um
    _055524_/A at (101.682, 18.360) um, 21.0 um from u_metal_revision/u_high
    moved _055524_/A (INVx1_ASAP7_75t_L) from _019715_ to \u_metal_revision/_01_

.. list-table::
   :header-rows: 1

   * - netlist
     - expected revision
     - ID read
     - result
     - time
   * - hand-off, unchanged
     - 0
     - 0x0001_1602
     - pass
     - 609 s
   * - stepped copy
     - 1
     - 0x0001_1612
     - pass
     - 585 s
   * - stepped copy
     - 0
     - 0x0001_1612
     - fails as required, on the revision field alone (5 errors)
     - 533 s

The new wire of the step is now about 21 um, where the layout without the
region had 223 um. The release run made the same step on its own build of the same netlist:
the hand-off passed in 492 s, the stepped copy in 364 s, and the copy with
revision 0 expected failed as it must in 269 s (``revision rc 0``).
