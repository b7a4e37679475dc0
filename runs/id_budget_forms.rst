ID budget with equivalent forms
===============================

With the four revision AO22s counted, the paper budget of the ID register
failed at both levels: the modules within 25 um of the register interface
hold one AO22 each, 7 at two lanes and 8 at three, which covers the change's
five only 1.4 and 1.6 times (record ``id_budget_1_5``). The budget counted a
gate only in its own master, while the same modules hold an AOI22 and two
INVx1 each, and an AOI22 followed by an inverter is an AO22.

``flow/id_register.toml`` now lists, for each gate of the change, its
equivalent forms made of spare masters of one module: AO22x1 as AOI22x1 and
INVx1, and OR2x2 and AND2x2 as an AO22x1 with tied inputs, which replace the
table of substitutes. ``scripts/id_budget.py`` evaluates every form against
the Liberty functions of its masters over all input values at SS and FF, and
stops on a form that differs or leaves a pin open. Each module within reach
then gives the change its own masters first and builds the forms from the
cells that are left, using each cell once. The budget reports the direct
cover and the cover with forms, and fails when the latter is below twice
over. Every path through a gate that a counted form replaces is also timed
with the form, the extra gate charged with its share of the module's spread
in the route.

A form that is not equivalent stops the budget before it reads a layout. An
AO22 mapped as OAI22x1 and INVx1 gives (``tests/id/test_id_budget.py``)::

    FAIL: AO22x1_ASAP7_75t_L as OAI22x1 + INVx1 is not equivalent: at A1=1 A2=1 B1=0 B2=0 AO22x1_ASAP7_75t_L gives 1 and the form 0

Run
---

The inputs were copied from the release 1.5 build into the build folder of
a work tree at commit ``d10ef71``: the flow's database, parasitics and DEF,
the spare ECO's DEF, the bus path reports and the ID plans. The four DEFs
match ``runs/release_1_3.sha256`` and ``runs/release_1_4.sha256``. Because
the settings changed, make timed the bus paths again on the flow's
extraction, and the new reports are byte-equal to the copied ones. The
budget ran at 4 threads::

    make THREADS=4 id-budget
    make THREADS=4 TOP=render_engine_l3 id-budget

Lines from the two-lane report::

    master                   change in reach  cover  forms with forms
    AO22x1_ASAP7_75t_L            5        7    1.4      7        2.8
    forms counted: AO22x1 as AOI22x1 + INVx1, 7 copies
    forms left without free cells in reach: OR2x2 as AO22x1, tied
    direct-form cover 1.4 times (AO22x1_ASAP7_75t_L), below twice over
    cover with equivalent forms 2.8 times (AO22x1_ASAP7_75t_L), twice over
    with AO22x1 as AOI22x1 + INVx1
    decode to revision     read_data      6    74.8   203.6  1298.3    32.4   27.7    0
    worst new setup slack 1298.3 ps at SS, worst new hold slack 6.5 ps at FF (lower bound, goal 4 ps)
    pass: the change fits the spares within reach twice over and meets both bounds, see build/id/budget.txt

At three lanes the direct cover is 1.6 times and the cover with forms 3.2
times, where AO22 and OR2 are the least covered masters.

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine``, before and after
     - ``render_engine_l3``, before and after
   * - AO22 within reach in their own master
     - 7, 7
     - 8, 8
   * - AO22 from an AOI22 and an INVx1
     - not counted, 7
     - not counted, 8
   * - direct cover of the least covered master
     - 1.4, 1.4 times
     - 1.6, 1.6 times
   * - cover with forms of the least covered master
     - 1.4, 2.8 times
     - 1.6, 3.2 times
   * - OR2 cover, with tied AO22s
     - 3.5, 3.5 times
     - 3.2, 3.2 times
   * - new paths timed, ends counted apart
     - 12, 21
     - 12, 21
   * - worst new setup at SS
     - +1,315.6, +1,298.3 ps
     - +1,346.9, +1,335.5 ps
   * - least hold bound at FF
     - +6.5, +6.5 ps
     - +18.2, +17.7 ps
   * - result
     - fail on the AO22 cover, pass
     - fail on the AO22 cover, pass

The paths with the direct gates keep their figures. The worst new setup is
now the decode's path into a revision AO22 made as an AOI22 and an inverter,
17 ps slower than with the AO22. The form is faster at FF than the AO22x1
(11.0 against 11.4 ps into a like gate's pin), so the hold bounds of its paths
fall by up to 2.7 ps. At three lanes the least bound moves to the reset's
path into a revision bit made that way. No path needs a spare buffer. Every
AO22 within reach goes to the change's own AO22s first, so the tied AO22 adds
nothing to the OR2 and AND2 cover.

The item ``id-budget`` is taken off ``signoff/pending``.

What was not checked
--------------------

The forms are proved on the Liberty functions, and no layout was made with
one. A module's cells are allotted to forms in the order of the settings,
which gives a lower bound of what the module can supply, not the best
allotment. The routed ID paths (``make id-routed-paths``) did not run, since
the ID databases were not copied, and no sign-off ran.
