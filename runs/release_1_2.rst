Release 1.2
===========

Release 1.2 takes the RTL with the defined ring read (Design review, P4) and
the flow of record ``closure_1_2``: a clock tree with BUFx8 leaves and LVT
clock gates, setup repaired to 30 ps, hold repaired with the kit's hold cells
and, in the ECO, a tile input window opened 5 ps early. A full sign-off in the
working tree, with the command's own ``--record``, ended with
``SIGNOFF PASS`` (28 checks passed, the goals 6 of 6, the record written), and
the project's floorplan check, scan shift and reset simulations, equivalence
of the hand-off netlist and hold cell count passed (the equivalence job's
verdict is in the Tools document, Log excerpts)::

    PASS  slack        42 of 42 items passed, 642 s
    PASS  power        4 of 4 items passed, 1576 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS render_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 380 (at most 400)

The release commit ``3d88f13`` was then built from a clean checkout beside
the locked limits, with an empty build folder and an empty ``HOME``. Its flow
gave a final DEF equal byte for byte to the working tree's, and sign-off
passed with the recorded figures compared::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS hold buffers: 380 (at most 400)
    views exit 0

The floorplan check (11 of 11), scan shift and reset simulations and the
equivalence of the hand-off netlist passed there too, and every view but the
GDS, whose header dates differ, was equal byte for byte to the working
tree's. The test command (``.ci/run``) passed on the same commit in another
clean clone with an empty ``HOME``, 9 steps of 9 in 19 minutes while the
first clean run shared the machine.

The sign-off before it, on the same layout less the ECO's tile input window
(commit ``9b39075``), failed the hold goal alone at +3.4 ps (record
``closure_1_2``).

Release 1.1 against release 1.2
-------------------------------

Timing, from sign-off's report of each run (ps; setup at 1.0 GHz on ``clk``,
hold with 8 ps of uncertainty; the same figures in both modes, except setup
in shift mode):

.. list-table::
   :header-rows: 1

   * - figure
     - SS, 1.1
     - SS, 1.2
     - TT, 1.1
     - TT, 1.2
     - FF, 1.1
     - FF, 1.2
   * - setup, mode ``func``
     - +21.9
     - +56.1
     - +175.4
     - +190.9
     - +240.4
     - +250.0
   * - setup, mode ``shift``
     - +59.2
     - +85.2
     - +175.4
     - +190.9
     - +240.4
     - +250.0
   * - hold, both modes
     - +6.9
     - +13.6
     - +8.1
     - +9.6
     - +4.9
     - +4.4

Hold buffers by the class of their worst endpoint at FF, on the flow's
extraction (``make build/flow/final_hold_classes.txt``, buffers and in
parentheses endpoints):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
   * - SRAM inputs
     - 3 (2)
     - 7 (4)
   * - register transposes
     - 198 (108)
     - 79 (79)
   * - delay lines
     - 0
     - 15 (14)
   * - other registers
     - 784 (334)
     - 114 (112)
   * - ports
     - 183 (72)
     - 99 (63)
   * - scan shift
     - 161 (85)
     - 66 (65)
   * - total
     - 1,329 (601)
     - 380 (337)

Power on the sustained workload at TT (mW, ``make power-table``):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
   * - registers
     - 5.32
     - 5.30
   * - clock network
     - 4.44
     - 4.45
   * - combinational logic
     - 1.64
     - 1.63
   * - macros, as specified
     - 10.00
     - 10.00
   * - total
     - 21.40
     - 21.38

Cells and layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells
     - 47,890
     - 47,775
   * - placed cells
     - 53,133
     - 51,718
   * - clock tree buffers
     - 1,165
     - 884
   * - routed utilization
     - 57.6%
     - 57.3%
   * - SLVT share
     - 10.9%
     - 13.4%
   * - wire length
     - 413,963 um
     - 394,538 um
   * - clock latency at SS, skew
     - 250 ps, 47.6 ps
     - 260 ps, 26.1 ps
   * - static IR drop, worst rail
     - 0.74%
     - 0.71%

The pin table of release 1.2 equals release 1.1's but for its record name,
and its LEF equals release 1.1's byte for byte. The Liberty arcs at the
boundary moved by up to 31 ps (Integration notes). ``make views`` and
``make views-self-test`` passed: 16 arcs within 0.5 ps of the routed timing,
and each view check failed on its bad input.

What was left open
------------------

The write-data registers of the SRAM wrappers still clock 20 to 35 ps after
their sources at FF, and the gated branches still skew the multipliers' setup
paths by 35 to 60 ps. The targets are met through the repairs (hold cells,
setup margin), not through the clock tree (record ``closure_1_2``).

What failed on the way
----------------------

The first clean run of the release commit built the flow to a final DEF equal
byte for byte to the working tree's, then sign-off's power, IR drop and DRC
checks ended in errors when the disk filled (``No space left on device``,
writing a DRC window). The scratch builds of the closure runs were removed and
the clean run was started again from an empty build folder.
