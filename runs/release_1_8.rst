Release 1.8
===========

Release 1.8 is commit ``403faa1``. It lays out every level again from the
repaired RTL (commit ``f9b9070``): the configuration copy deferred while tiles
are held, ``stopped`` counted from a tile's first beat, and ``hresetn`` kept
out of the kernel handshake's load enable. Each run was built from a clean
clone beside the locked limits, with an empty build folder and an empty
``HOME``, by ``make macro-libs``, ``make eco-sources``, ``make
TOP=render_engine_1100 grade-sources`` and ``make TOP=render_engine_compact
compact-sources``, then for each level the hand-off layout (``make TOP=...
build/<spares folder>/final.gds``), ``make signoff SIGNOFF_ARGS="--record -j
4"`` and ``make views views-self-test``. The 1.0 GHz flows ran at 8 threads and
the grade's and compact block's at 4, at most three sign-offs at a time.

Three commits were run, as the layouts were judged:

.. list-table::
   :header-rows: 1

   * - commit
     - levels signed off
     - what the later commits change for them
   * - ``816ed57``
     - ``render_engine_1100`` and a first ``render_engine_l3``
     - nothing for the grade: its DEF at ``bf05cd3`` and ``403faa1`` is the
       same byte for byte (table below)
   * - ``bf05cd3``
     - a first ``render_engine`` and ``render_engine_compact``
     - ``403faa1`` adds their misses to ``tb/pending``; their DEFs are the same
   * - ``403faa1``
     - ``render_engine``, ``render_engine_l3`` and ``render_engine_compact``
     - the release commit

Verdicts
--------

Each level's sign-off verdict, its open goals, and the project's checks::

    SIGNOFF OPEN render_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
        fail tile_fill_cycles: 631 (at most 499) [open: ...]
        fail power_mw: 24.08 (at most 23.72) [open: ...]
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    FAIL hold buffers: 461 (at most 400)

    SIGNOFF OPEN render_engine_l3 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
        fail tile_fill_cycles: 505 (at most 499) [open: ...]
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 571 (at most 600)

    SIGNOFF OPEN render_engine_1100 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
        fail tile_fill_cycles: 631 (at most 499) [open: ...]
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    PASS hold buffers: 342 (at most 400)

    SIGNOFF OPEN render_engine_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
        fail tile_fill_cycles: 631 (at most 499) [open: ...]
        fail power_mw: 23.86 (at most 23.72) [open: ...]
        fail hold_slack_ns: 0.002874 (at least 0.004) [open: ...]
    SCAN SHIFT PASS
    RESET SIMULATION PASS
    FAIL hold buffers: 1007 (at most 400)

The figures of sign-off (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine``
     - ``render_engine_l3``
     - ``render_engine_1100``
     - ``render_engine_compact``
   * - setup at SS (ps)
     - +49.1
     - +48.7
     - +45.3
     - +49.4
   * - hold at FF (ps)
     - +4.5
     - +6.0
     - +4.1
     - +2.9
   * - power (mW), energy per tile (nJ)
     - 24.08
     - 31.17, 271.1
     - 27.81, 274.8
     - 23.86
   * - placed cells, utilization
     - 52,830, 57.8%
     - 75,072, 58.2%
     - 55,270, 58.6%
     - 53,295, 69.8%
   * - IR drop
     - 0.78%
     - 0.70%
     - 0.90%
     - 0.86%
   * - lines, branches; mutants
     - 99.18%, 99.42%; 28 of 30, 17 of 20
     - 99.20%, 99.16%; 27 of 30, 15 of 20
     - 98.92%, 99.16%; 28 of 30, 17 of 20
     - 99.18%, 99.42%; 27 of 30, 15 of 20

The tile fill is the miss of the schedule, which every level shares. The first
sign-offs of the two-lane and compact blocks at ``bf05cd3`` gave the same
figures and ended ``SIGNOFF FAIL`` on goals alone, because their misses were
not yet listed.

The make target exited 2 at the two-lane and compact levels because the
project's hold cell count failed (461 and 1,007 against 400); those counts
stand in ``tb/pending``. The scan shift and reset simulations, the equivalence
of the hand-off netlist with the RTL (``make equiv-final``), the spare check
and the floorplan check passed at every level. ``make check-pin-table``,
added after the release commit, compared each hand-off DEF's pins with the
Integration notes' pin table and found no difference at any level.

The derivative at ``816ed57``
-----------------------------

The first sign-off of the derivative failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 828 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: image_out_ready

At global placement the repair had put a buffer (``rebuffer3768``) on
``image_out_ready``, so ``buffer_ports`` at the start of the detailed
placement left the port alone, and the setup repair of that stage removed the
buffer while rebuilding the path behind it (``Removed 716 buffers``). The port
then drove a NOR2 and an AND2 directly through every later stage. The two-lane,
grade and compact layouts kept their port buffers.

A check in the shared placement script that buffers such a port again was
tried first. It changed the grade's ``place.def`` although it buffered
nothing there, and so did a comment line alone added to the script, on the
two-lane flow (``f1346ac8`` became ``5f7f791e``): the router's placement
depends on the text of its script. The fix therefore went into the
derivative's settings (``flow/level_render_engine_l3.tcl``), which put the
buffer back when the clock tree stage loads the placement (``input port
image_out_ready buffered again`` in ``cts.log``). The derivative kept its 571
hold cells, and its sign-off at ``403faa1`` passed the item.

Power of the two-lane block
---------------------------

Sign-off's power of the two-lane layout of the repaired RTL, by part, against
the release 1.5 layout (``make power-table``; group of the clock tree buffers
and units from the report's cells)::

    clock tree buffers     4.16 -> 4.45 mW   (198 -> 206 BUFx12f, 680 -> 673 BUFx8)
    lane 0 FFT             2.00 -> 2.09 mW
    lane 1 FFT             1.85 -> 1.92 mW
    flip-flops             6.44 -> 6.63 mW   (209 SLVT SDFHx4 after the setup repairs)
    total                 23.69 -> 24.18 mW

Three layouts were signed off for power alone (``signoff run --only power``):

.. list-table::
   :header-rows: 1

   * - layout
     - reason
     - power (mW)
     - hold cells
   * - setup repairs to 30 ps, as released
     - the released settings
     - 24.18
     - 464
   * - setup repairs to 20 ps
     - fewer flip-flops upsized to SLVT SDFHx4; sign-off's setup keeps
       +49.1 ps against the +40 ps goal (``--only slack``)
     - 24.08, kept
     - 461
   * - setup to 20 ps and a tree of BUFx4f and BUFx8 alone
     - the tree draws the extra power, and BUFx12f draws 2.4 times a BUFx8
     - 24.18
     - 766

An SRAM gate lead of 40 ps with the tile input's beat gate clocked 12 ps ahead,
the grade's settings, was laid out once: the SRAM gates climbed the same two
levels as before, the port hold cells fell from 120 to 86 and the total rose
to 501, so it was not signed off. None reached the 23.72 mW goal, which stands
open with 24.08 mW.

Hold cells
----------

Hold cells by the class of their worst path at FF (``make
build/flow/final_hold_classes.txt``):

.. list-table::
   :header-rows: 1

   * - class
     - two-lane, kept
     - compact
   * - SRAM inputs
     - 141
     - 0
   * - register transposes
     - 103
     - 219
   * - other registers
     - 4
     - 479 (237 between the stage-4 and stage-5 registers of detect and
       accumulate, 119 at the kernel banks' read registers)
   * - ports
     - 120
     - 124
   * - scan shift
     - 92
     - 185
   * - delay lines
     - 1
     - 0
   * - total
     - 461
     - 1,007

The compact block's layout of release 1.7 took 362. Its SRAM gates climbed
three levels, about 60 ps, which clears the SRAM inputs but leaves the kernel
banks' read registers short, and the tree clocks the gates of stages 4 and 5
of detect and accumulate apart. Its hold slack is +2.9 ps at FF against the
+4 ps goal. No further layout of the compact block was made.

Hand-off layouts
----------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/spares/final.def``, two-lane hand-off
     - ``4524e527f65f89959ff5956b1060128c1b8b746f13dc9deb1506434e67d9d90f``
   * - ``build/spares_l3/final.def``, three-lane hand-off
     - ``a72cd19272e33c5745a51e10a46d823a44881605fd21281ca11cf5769f1949cc``
   * - ``build/spares_1100/final.def``, grade hand-off, at ``816ed57`` and ``bf05cd3``
     - ``ecdf83867187e4fd587a24715f841c4efb6dfd15561e7ef72c6358db1abf772e``
   * - ``build/spares_compact/final.def``, compact hand-off
     - ``e3aef3a171c734e407bfc8ebf407ddf8e6fdadd8466432cfd67a84cb0769ae2e``

The two-lane and compact DEFs of ``bf05cd3`` and ``403faa1`` are equal, and
so are the derivative's of its trial layout with the port fix and of
``403faa1``. The two-lane DEF
is the layout of the 20 ps setup repairs that was signed off for power and
slack before that commit.

Not run
-------

- ``make check-boundary`` against each level's abstract of the last release:
  it needs those releases built in a checkout of ``a6dcb88``, which this run
  did not do. The pin tables were compared instead.
- ``make grade-arcs``, ``make compact-arcs``, the integration tables and the
  pictures of the new layouts.
- ``make power-window`` on the new layouts.

The test command passed from a clean clone of ``b345d2e`` with an empty
``HOME``, 36 steps of 36 in 553 s, beside the derivative's sign-off, and again on
``f7159bd``, 36 of 36 in 406 s, alone.
