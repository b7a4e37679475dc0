Release 1.3
===========

Release 1.3 is commit ``95014cb``. It was built from a clean clone of that
commit beside the locked limits, with an empty build folder and an empty
``HOME``, by ``make macro-libs`` and then, for each level side by side,
``make signoff SIGNOFF_ARGS="--record -j 4"`` and ``make views`` (with
``views-self-test`` at two lanes), the derivative with
``TOP=render_engine_l3``. The flow ran at 8 threads. Both sign-off runs
ended with ``SIGNOFF PASS``, and the project's checks of ``make signoff``
passed for both, the equivalence proof of each hand-off netlist among them
(Tools document, Log excerpts)::

    SIGNOFF PASS render_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 380 (at most 400)

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS render_engine_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    11 passed, 0 failed
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 318 (at most 600)

The two-lane run took 89 minutes to its last check and the derivative's 134,
side by side on 15 cores. ``--record`` wrote the two-lane block's 17 figures
to ``runs/signoff.csv`` unchanged and added the derivative's 18, so the record
check of each run reads ``N/A``. The views of both levels were built with exit
code 0, and the two-lane view checks failed on each of their bad inputs as
they must.

Two-lane block as released
--------------------------

The two-lane synthesized netlist and final DEF are equal byte for byte to
those that commit ``3d88f13`` (release 1.2) gives at 8 threads:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, both builds
   * - ``build/flow/synth/synth.v``
     - ``92371a77cdf7cb0a230d3af76583e4a281f50484dc4b24da96ae979f6b0e8139``
   * - ``build/flow/final.def``
     - ``8f5caed495aa044c8851ca73d24cc7166551f8e544a7d5d329b811b7383df7ea``

Its sign-off figures are release 1.2's but for two that now come from the
steady window: the power, 23.691 mW (21.375 mW over the whole run in record
``release_1_2``), and the static IR drop, 0.75% (0.71% at the whole-run
power).

Two blocks side by side
-----------------------

Figures of sign-off's reports in this run, unless the row names another
source. Setup is at 1.0 GHz on ``clk`` in mode ``func``, hold with 8 ps of
uncertainty in both modes. Power is at TT over the bench's steady window,
with the macros at their specified power, so it and the energy per tile are
estimates, as is every slack of a path through a macro.

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine``, release 1.2
     - ``render_engine_l3``
   * - synthesized cells
     - 47,775
     - 68,192 (68,202 in the synthesis log)
   * - placed cells, without taps and end caps
     - 51,718
     - 73,609
   * - registers
     - 15,332
     - 21,771
   * - cell area
     - 9,799.7 um2
     - 14,060.5 um2
   * - macros and their area
     - 8, 9,129.1 um2
     - 10, 11,938.1 um2
   * - core
     - 182.952 x 181.980 um, 33,293.6 um2
     - 212.976 x 212.760 um, 45,312.8 um2
   * - die
     - 191.592 x 186.300 um, 35,693.6 um2, aspect 1.028
     - 221.616 x 217.080 um, 48,108.4 um2, aspect 1.021
   * - utilization at the start, routed
     - 51.7%, 57.3%
     - 52.0%, 57.8%
   * - setup at SS, TT and FF (ps)
     - +56.1, +190.9, +250.0
     - +49.6, +170.0, +228.3
   * - setup at SS in mode ``shift`` (ps)
     - +85.2
     - +60.9
   * - hold at SS, TT and FF (ps)
     - +13.6, +9.6, +4.4
     - +17.3, +11.5, +5.3
   * - clock arrival on ``clk`` in sign-off's report, SS and FF (ps)
     - 260.0, 157.0
     - 308.9, 187.2
   * - power over the steady window
     - 23.691 mW
     - 30.839 mW
   * - of it clock, registers, logic, macros (mW)
     - 4.79, 6.44, 2.46, 10.00
     - 6.77, 8.07, 2.99, 13.01
   * - steady window
     - 70,425 to 124,776 ns
     - 68,251 to 111,732 ns
   * - tile period
     - 10,871 cycles
     - 8,697 cycles
   * - energy per tile
     - 257.5 nJ
     - 268.2 nJ, 1.04 times the two-lane block's (goal at most 1.10)
   * - hold cells (``make check-hold-buffers``)
     - 380
     - 318
   * - SLVT share (floorplan check)
     - 13.4%, 6,945 of 51,718 cells
     - 13.8%, 10,185 of 73,609 cells
   * - static IR drop, worst rail
     - 0.75%, 5.25 mV
     - 0.70%, 4.87 mV
   * - wire length, vias
     - 394,538 um, 548,435
     - 577,579 um, 771,472
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - scan chains
     - 8, longest 2,151 flops
     - 8, longest 3,071 flops
   * - coverage of lines and branches
     - 99.2%, 99.4%
     - 99.2%, 99.2%
   * - mutants killed, all and control
     - 93.3% and 85.0% (28 of 30, 17 of 20)
     - 90.0% and 75.0% (27 of 30, 15 of 20)

The derivative's survivors (0, 15, 30, 90, 93, 97, 105 and 106) are answered
by unit kills and proofs (Verification document). Survivor 106 is proved only
through a probe of its stage.

What was checked beside sign-off
--------------------------------

The test command (``.ci/run``) passed on the same commit in another clean
clone with an empty ``HOME``, 17 steps of 17 in 963 s, while the derivative's
sign-off shared the machine::

    === common: 5 passed, 0 failed
    === render_engine-function: 2 passed, 0 failed
    === render_engine-layout: 4 passed, 0 failed
    === render_engine_l3-function: 2 passed, 0 failed
    === render_engine_l3-layout: 4 passed, 0 failed
    17 passed, 0 failed

It passed again on commit ``33931a3``, which adds the release documents, 17
steps of 17 in 752 s with the machine to itself.

The derivative's final DEF is equal byte for byte to that of the working
tree's last run (record ``l3_lane_hold``, run ``l3_setup_45``).

What was not checked
--------------------

- The processor's bump map, so both IR drops rest on the assumed bumps.
- Flat timing of either block inside the processor's top level.
- Glitch power and the macros' real power.
