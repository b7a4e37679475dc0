ID budget of release 1.5
========================

The paper budget of the ID register (``make id-budget``, a step of ``make
id-paths`` and of ``make signoff``) counted the change as the paper mapping of
record ``id_register_map``, 10 gates at two lanes and 12 at three. The plan
and the ECO of release 1.5 also give each of the four metal revision bits an
AO22 (record ``id_eco``), so the budget left out four AO22 at each level,
their share of the spares within reach, and the data term's paths through
them into read data bits 4 to 7.

``scripts/id_budget.py`` now counts the change as the plan wires it: the
paper gates, an OR2 for each bit outside the revision field that reads 1, and
an AO22 for each revision bit. It stops when that count differs, master by
master, from the one that ``scripts/id_plan.py`` builds from the same
settings. At revision 0 the tie on a revision AO22 blocks the term's path,
but a revision step only moves that tie, so the budget times the path as
live. With the AO22 of the two-lane paper mapping taken out of a copy of the
settings, the budget stops before it reads a layout
(``tests/id/test_id_budget.py``)::

    ID register of render_engine: value 0x00001502, 4 bits read 1, 13 gates with 4 revision AO22x1
    FAIL: the budget counts 4 AO22x1_ASAP7_75t_L and the plan (scripts/id_plan.py) 5

Run
---

The inputs are release 1.5's, copied from a build of commit ``12ad15b`` into
the build folder of a work tree: the flow's and the spare ECO's final DEFs,
whose SHA-256 match ``runs/release_1_3.sha256`` and
``runs/release_1_4.sha256``, the flow's database and parasitics, the bus path
reports at SS and FF, and the ID plans, which take 14 and 16 spares as in
record ``id_eco``. The script of ``12ad15b`` gave the release build's budget
again on these inputs, line for line. The new script then ran at 4 threads::

    make THREADS=4 id-budget
    make THREADS=4 TOP=render_engine_l3 id-budget

Lines from the two-lane report::

    ID register of render_engine: value 0x00001502, 4 bits read 1, 14 gates with 4 revision AO22x1
    the plan (scripts/id_plan.py) takes the same 14 gates by master
    master                   change in reach  cover with stand-ins
    AO22x1_ASAP7_75t_L            5        7    1.4            1.4
    path                   end        gates wire_um  SS add   setup  FF add   hold pads
    decode to revision     read_data      5    68.8   186.3  1315.6    32.7   28.0    0
    read term to revision  read_data      3    56.8   126.5  1375.4    21.3   16.6    0
    reset to revision      read_data      2    50.8    90.8  1526.7    16.3    6.9    0
    worst new setup slack 1315.6 ps at SS, worst new hold slack 6.5 ps at FF (lower bound, goal 4 ps)
    FAIL: the modules within 25 um do not cover the change twice: AO22x1_ASAP7_75t_L 1.4 times

The derivative's report ends the same way, with 16 gates and the AO22
covered 1.6 times.

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine``, before and after
     - ``render_engine_l3``, before and after
   * - gates of the change
     - 10, 14
     - 12, 16
   * - AO22 in the change
     - 1, 5
     - 1, 5
   * - AO22 cover by the 7 and 8 within reach
     - 7.0, 1.4 times
     - 8.0, 1.6 times
   * - OR2 cover with an AO22 standing in
     - 4.8, 3.5 times
     - 4.4, 3.2 times
   * - new paths timed, ends counted apart
     - 9, 12
     - 9, 12
   * - worst new setup at SS
     - +1,323.9, +1,315.6 ps
     - +1,354.6, +1,346.9 ps
   * - least hold bound at FF
     - +6.5, +6.5 ps
     - +18.2, +18.2 ps
   * - result
     - pass, fail on the AO22 cover
     - pass, fail on the AO22 cover

The worst new setup is now the decode's path into a revision AO22, 8 ps
slower than into an OR2. The least hold bound stays on the reset's path into
an OR2, and no path needs a spare buffer.

What failed
-----------

The budget now fails at both levels. The modules within 25 um of the register
interface hold one AO22 each, 7 at two lanes and 8 at three, which is 1.4 and
1.6 times the change's five against the plan's twice over. The spares of
release 1.4 were sized on the paper count of one AO22, and with the revision
bits counted that budget would have failed then, as the OR2 cover did (record
``id_register_map``). The spares are placed and signed off, and the change is
built on them, so no metal-only step can add AO22 within reach and the figure
stands. After the change 2 and 3 AO22 are left there, so a later fix that
needs an AO22 near the register interface must use an AOI22 with an inverter
(7 and 8 AOI22 lie within reach) or a module farther out.

``signoff/pending`` lists the miss under ``id-budget``. ``make signoff`` now
runs ``make id-budget`` and ``make id-routed-paths`` as two steps, so that the
budget's failure does not keep the routed layout's check from running.

The budget later counted an AOI22 with an inverter of the same module as an
AO22, which covers the change 2.8 and 3.2 times, and the item left the
pending list (record ``id_budget_forms``).

What was not checked
--------------------

The bus path reports were copied from the release build, not made again. The
routed ID paths (``make id-routed-paths``) did not run, since the ID databases
were not copied, and no sign-off ran.
