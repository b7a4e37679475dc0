ID register ECO
===============

Release 1.5 makes the read-only ID register at 0x000C by rewiring spare cells
of the release 1.4 layouts, as a metal-only change. The figures below come
from the work tree's build of the change at 4 threads, on the spare ECO's
databases that record ``release_1_4`` signed off (their DEFs byte-equal to
``runs/release_1_4.sha256``), and the sign-off figures from the release run
(record ``release_1_5``).

What changed
------------

``make id-plan`` and ``make id-eco`` at each level; ``make
check-id-connections`` compared the DEFs before and after pin by pin with the
plan, and passed at both levels::

    53 pins and 40 nets changed, 0 rerouted only, wire added 285.690 um
    60 pins and 44 nets changed, 3 rerouted only, wire added 292.104 um

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine``
     - ``render_engine_l3``
   * - ID value
     - 0x0000_1502
     - 0x0000_1503
   * - spares used, by master
     - 3 NAND2, 2 NOR2, 5 AO22, 4 OR2
     - 3 NAND2, 2 NOR2, 1 AND2, 5 AO22, 5 OR2
   * - modules used
     - ``spare_d00`` to ``spare_d03``, ``spare_g03_00``
     - ``spare_d00`` to ``spare_d03``, ``spare_g03_00``
   * - pins rewired, all as planned
     - 53
     - 60
   * - nets changed, of which new
     - 40, 14
     - 44, 16
   * - wire of the changed nets, before and after
     - 257.9 and 543.6 um
     - 325.7 and 617.8 um
   * - of which the new nets
     - 164.9 um
     - 184.1 um
   * - other nets that the route moved
     - none
     - 3
   * - cells added, removed, moved, resized
     - none
     - none
   * - hold cells
     - 380, as in release 1.4
     - 318, as in release 1.4

The spare check with the plan (``make check-spares``) counted 14 and 16 used
spares in five modules, 52 and 58 of their pins as planned, and no other
spare wired; every other spare input is still tied and every other output
open.

At three lanes the router moved the pin access of three nets that the change
does not touch. ``make TOP=render_engine_l3 id-rerouted-nets`` timed them on
the flow's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - net
     - setup at SS, before and after
     - hold at FF, before and after
   * - ``_058891_``
     - 1,503.4 and 1,372.1
     - 61.4 and 65.0
   * - ``_059016_``
     - 1,808.8 and 1,773.4
     - 66.6 and 81.9
   * - ``net2461``
     - 651.0 and 586.8
     - 60.6 and 70.5

Their wire shrank from 21.16 to 21.01 um, so the slack moves by the logic
behind them: each lies on a bus path that now also runs through the new
gates, such as ``_058891_`` into the OR of the read hits that the AO22 now
takes over.

New paths
---------

``make id-paths`` at each level, on the flow's extraction, beside the paper
budget of record ``id_register_map``:

.. list-table::
   :header-rows: 1

   * - figure, ps
     - ``render_engine``
     - ``render_engine_l3``
   * - paper: worst new setup at SS, least hold bound at FF
     - +1,323.9, +6.5
     - +1,354.6, +18.2
   * - routed: paths from the bus ports and ``hresetn``, setup and hold
     - +1,376.8, +49.9
     - +1,354.1, +57.9
   * - routed: any path through the change, setup and hold
     - +587.9, +49.9
     - +570.2, +57.9

No path needed a spare buffer as hold padding. The worst setup through the
change is an existing path, the kernel read data into a read data bit, which
now also passes that bit's OR2 or AO22. The report fails as it must when the
SS report is given as the FF one, when the hold goal is raised to 52 ps, and
when the plan's tied-off revision pins are not marked as such::

    build/id/routed_paths_FF.txt: expected paths of render_engine at the slow corner, got: level render_engine, corner fast, ...
    FAIL: spare_d03_ao22x1_0/B1: hold 49.9 ps under the goal of 52.0 ps: pad it with a spare buffer
    FAIL: spare_g03_00_ao22x1_0/A2: no timed path at SS

Equivalence
-----------

Sign-off's equivalence check compares the layout's netlist with
``files.synth``. With a fresh build of the patched RTL there, it left 23
registers of the two-lane block undecided, all products of lane 0's first
twiddle multiplier, which that build maps otherwise than the released one;
with three times its time (``patience = 3``) it stayed undecided. A build of
the patched RTL that follows the released build's choices
(``tools/synth_like.tcl``, 181 of 182 operators as before) left the same 23.
The three-lane block passed with the fresh build. The reference is now the released
synthesis netlist with the change made on it (``scripts/id_synth_patch.py``),
and sign-off's check passed on it at both levels, in 74 s and 97 s.
``make id-synth-equiv`` proves that reference equal to the patched RTL at
both levels. With the released synthesis netlist, which lacks the change, in
place of the reference, the same job fails as it must and names read data
bit 10, one of the bits that the ID value sets. The checker's own lines are
in the Tools document (Log excerpts).

``make equiv-final`` proves the hand-off netlist equal to the patched RTL.
With the released build's stages as its hints it ended undecided (exit 2,
no relation between the registers found within its budget); with the
patched build's stages it passed in about 3 minutes.

Patches
-------

``make eco-sources`` wrote the patched RTL and both patched benches. In a
scratch clone with the third hunk of ``eco/rtl.patch`` moved down one line,
``make eco-rtl`` failed and wrote nothing::

    FAIL eco/rtl.patch: rtl/ahb_registers.sv: hunk at line 136 does not match line 136: expected "  assign hit_control = ahb_addr == 16'h0000;", found "  assign hit_status = ahb_addr == 16'h0004;"

The test command applies the committed patches and runs
``tests/eco/test_apply_patch.py``, whose bad patches (an offset hunk, changed
context, a removed line, hunk counts too large and one short, a missing file)
each fail with nothing written.

Sign-off
--------

In the release run (record ``release_1_5``) sign-off's frozen check found no
change of the base layers, pins, pin order or outline against the spare ECO's
DEFs, with no cell added, removed, moved or resized, and 40 nets rerouted at
two lanes and 47 at three: the changed nets, and at three lanes also the
three above. Its timing, power and leakage equal release 1.4's to the
reported digits (setup +56.1 and +49.6 ps, hold +4.4 and +5.4 ps, 23.693 mW
and 30.841 mW, leakage 162.6 and 245.5 uW); ``runs/signoff.csv`` gives the
two-lane power as 23.6928 mW against 23.6926. On sign-off's extraction ``make
id-paths`` gave the new paths from the bus ports +1,390.1 and +1,369.9 ps of
setup at SS and +48.8 and +57.1 ps of hold at FF.

What failed on the way
----------------------

- The first plan's check of a missing net compared the database's answer
  with an empty string, where it gives ``NULL``, and the first run of the
  ECO stopped on the spares' ``dont_touch``, which the database enforces on
  every connection. The script now lifts it for each edit and sets it back.
- Marking every other net ``dont_touch`` did not keep the router from
  moving the three nets at three lanes, and routing the changed nets first
  moved two at three lanes and one at two (Tools document, Steps), so the
  script keeps the plain route.
- The first reference netlist named its new cells as their output nets,
  which the sign-off's reader refuses; the cells now end in ``_gate``.
- The exact patch application accepted a hunk whose counts ended one line
  short; it now fails on it, and the test command includes that case.

What was not checked
--------------------

- The rerouted nets' and the new paths' figures here use the flow's
  extraction; sign-off timed the whole layouts on its own.
- The review's bench and its revision runs are not part of the repository
  (Design review, ID register change).
