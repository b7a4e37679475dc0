Scan and gate-level simulation
==============================

The render engine is fully scanned. Every flip-flop except the five of the
reset synchronizers is an ASAP7 SDFH scan flop, and the flops are joined into
eight chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``.
The stitching step groups each chain by clock leaf after the clock tree, and
each scan output leaves through an AND gate with ``scan_en`` and a port
buffer, so that a scan output is 0 in functional mode.

Scan architecture
-----------------

In shift mode you hold ``scan_en`` and ``test_mode`` high and run both clocks
at 10 ns. ``scan_en`` selects the scan input of every flop. ``test_mode``
drives the test enable of every clock gate (324 in the final netlist), so that
every gated branch of the tree runs during the shift.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - input
     - output
     - flops
   * - 0 to 5
     - ``clk``
     - ``scan_in[0]`` to ``scan_in[5]``
     - ``scan_out[0]`` to ``scan_out[5]``
     - 2,151 each
   * - 6
     - ``clk``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 2,149
   * - 7
     - ``hclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 272

The lengths are those of the chain listing that the stitching step writes
(``build/flow/scan_chains.txt``), which gives every chain's flops in order
from scan input to scan output, here of release 1.1. The 15,327 scan flops
are split evenly over the chains of each clock.

SDFH has only an inverted output (QN), so every stage inverts what it shifts.
A bit shifted into a chain of length ``L`` leaves it ``L`` cycles later,
inverted when ``L`` is odd, as chains 0 to 6 are.

No chain crosses from one clock to the other, so the chains contain no lockup
latches. Within a ``clk`` chain, neighbours on different leaves or clock gates
see the skew between them, and those shift paths are timed in the shift mode
at sign-off.

The following flops are not scanned:

.. list-table::
   :header-rows: 1

   * - flop
     - reason
   * - ``u_reset_synchronizer.stages[0]`` to ``stages[2]``
     - reset synchronizer of ``rst_n`` on ``clk``, asynchronous reset
       (DFFASRHQNx1), no scan twin
   * - ``u_ahb_registers.core_reset_synchronizer.stages[0]``, ``stages[1]``
     - reset synchronizer of ``rst_n`` on ``hclk``, the same cell

The two-stage synchronizers behind them, which retime the core reset for the
core and for the ``hclk`` status bit, are ordinary scan flops.

A chain never ends on the first stage of a synchronizer, whose output would
otherwise leave the block unsynchronized during a shift.

Gate-level models
-----------------

Both simulations run the netlist at zero delay in the simulator's four-state
mode, and every register and memory starts unknown. The models come from
three places:

* Combinational cells and the reset synchronizer flop use the kit's RVT
  Verilog models. The kit ships no LVT or SLVT models, so a wrapper file with
  the netlist's cell names is written into the build folder at every run.
* The scan flops are modelled from their Liberty function. The kit's flop
  models carry about twenty timing gates each, and the shift took more than
  nine minutes with them against about one minute with the Liberty function.
  An edge to or from an unknown clock level gives an unknown state unless the
  next state equals the old one, as in the kit's models.
* The memory macros and the ``ICGx1_ASAP7_75t_L`` clock gate use the
  project's own models in ``rtl/sim``.

Every flop output is delayed by 10 ps. In a zero-delay run the clock reaches a
gated or buffered flop a few delta cycles after a flop on the plain clock, and
without the delay the later flop would take the new value of the flop before
it in the chain.

Scan shift simulation
---------------------

Run it with::

    make scan-sim

It reads the final netlist (``build/flow/final.v``) and the chain listing.
You can give other files with ``DFT_NETLIST`` and ``DFT_CHAINS``. The script
first holds the listing to the netlist: eight chains on their clocks, every
listed instance a scan flop of the netlist, none listed twice, and every flop
that is not in a chain a reset synchronizer flop. It then shifts a pattern
into all eight chains at once, with functional inputs at 0 and both resets
inactive. Each chain's pattern has a walking one (32 bits), alternating bits
(64 bits) and pseudo-random bits of its own, and is 160 bits longer than the
longest chain. The run takes twice the longest chain plus 160 cycles.

A chain passes when all of these hold:

* Its first known output appears at exactly the cycle equal to its length.
* Every pattern bit leaves at ``scan_out`` after that many cycles, inverted
  for an odd length, with no unknown value.
* Every 64 cycles, each flop holds the bit that its place in the listing
  predicts. This catches a listing whose order differs from the netlist's,
  which a check of the output alone would not.

Reset simulation
----------------

Run it with::

    make reset-sim

From all-unknown state, both resets are asserted for 8 ``hclk`` cycles with
both clocks running at their functional periods (1 ns and 4 ns). ``rst_n`` is
released between edges and ``hresetn`` 1 ns after an ``hclk`` edge, with
``scan_en``, ``test_mode`` and the tile input at 0 and ``image_out_ready`` at
1. From release on, for 150 ``hclk`` cycles (about 620 ``clk`` cycles), the
following must be 0 or 1 at every falling edge of their clock:

.. list-table::
   :header-rows: 1

   * - output
     - clock
   * - ``tile_in_ready``, ``image_out_valid``, ``scan_out[7:0]``
     - ``clk``
   * - ``ahb_readyout``, ``ahb_resp``
     - ``hclk``

STATUS is read in the first ``hclk`` cycle after release, where it must
answer OKAY with known data, and again at the end, where it must read
0x00000002 (stopped, core out of reset, no tile).

Self-tests
----------

Each simulation is run once on a bad input of its own, which must fail where
the fault was put:

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - expected failure
   * - ``make scan-sim-self-test``
     - netlist copy with the scan input of the middle flop of chain 3 left open
     - unknown states in chain 3 from that flop on, unknown output of chain 3
   * - ``make scan-sim-self-test``
     - listing with the flops at a third and two thirds of chain 5 exchanged
     - wrong states in chain 5 at the exchanged places
   * - ``make reset-sim-self-test``
     - netlist copy in which the register behind ``ahb_readyout`` holds its state
       through an inverter, in place of its reset and next state
     - ``ahb_readyout`` unknown and STATUS reads unanswered

The self-test targets also run the check on the given netlist first. Logs,
models and the bad copies are written under ``build/dft``. A missing netlist,
listing or simulator, an unparsed line, a simulator error or a run past its
time limit fails the check.

Results
-------

The last runs were made on the final netlist of the flow (``final.v``, SHA-256
beginning 17f84bdc96e1) and its chain listing (SHA-256 beginning
0bd7d485ed0a), from commit ``6f3c0fb``, with ``make scan-sim`` and
``make reset-sim``. The self-tests were run on the netlist before the scan
outputs were gated.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - scan shift, final netlist
     - pass. Every chain's first known output came at its length, and 2,304
       bits a chain were checked with none wrong or unknown.
     - 111 s
   * - scan shift, chain 3 cut
     - fails as it must (unknown states from flop 1072, unknown output)
     - 65 s
   * - scan shift, chain 5 misordered
     - fails as it must (wrong states at flop 714, the first of the two)
     - 82 s
   * - reset, final netlist
     - pass. 623 ``clk`` and 156 ``hclk`` cycles checked with no unknown
       output.
     - 7 s
   * - reset, ``ahb_readyout`` register without reset
     - fails as it must (``ahb_readyout`` unknown in all 188 ``hclk`` cycles)
     - 7 s

The reset run first failed on the netlist whose chains ended on datapath flops
without a reset (such as ``g_lane[0].u_lane.u_fft.u_stage1.line[567]``), whose
power-up value reached ``scan_out`` in functional mode. Gating each scan output
with ``scan_en`` cleared it (run record ``signoff_second``).

The shift is simulated at zero delay, so it shows connectivity and order only.
Setup and hold of the shift paths are left to the timing checks of the shift
mode at sign-off.

Three-lane derivative
---------------------

The derivative ``render_engine_l3`` is scanned in the same way, with the same
eight chains, scan ports and clock gate test enables, and the same five reset
synchronizer flops are left out of the chains. Every instance name begins
with ``u_render_engine.``. Its chains are longer:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 5
     - ``clk``
     - 3,071 each
   * - 6
     - ``clk``
     - 3,068
   * - 7
     - ``hclk``
     - 272

These are the lengths of the derivative's chain listing
(``build/flow_l3/scan_chains.txt``) on the layout named under its results
below, 21,766 scan flops in all. Chains 0 to 5 have an odd length and invert
what they shift, and chains 6 and 7 do not. ``test_mode`` drives the test
enable of 469 clock gates.

You run the simulations and their self-tests at this level with::

    make TOP=render_engine_l3 scan-sim
    make TOP=render_engine_l3 reset-sim
    make TOP=render_engine_l3 scan-sim-self-test
    make TOP=render_engine_l3 reset-sim-self-test

They read ``build/flow_l3/final.v`` and ``build/flow_l3/scan_chains.txt`` and
write under ``build/dft/render_engine_l3``. Both testbenches instantiate the
module that the scripts read from the netlist, so one testbench serves both
levels. The shift takes 6,302 cycles, twice the longest chain plus 160.

The runs below were made on the derivative's release layout (record
``release_1_3``), from its final netlist (SHA-256 beginning c2ae07327864) and
chain listing (SHA-256 beginning ffde23070bf5). The two runs on the final
netlist are those of the release run's ``make signoff``, and the self-tests
ran on a copy of its build folder, where each passed the check on that
netlist again, the shift in 82 s and the reset in 7 s.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - scan shift, final netlist
     - pass. Every chain's first known output came at its length, and 3,231
       bits a chain were checked with none wrong or unknown.
     - 118 s
   * - scan shift, chain 3 cut
     - fails as it must (unknown states from flop 1535, unknown output from
       cycle 3,071)
     - 85 s
   * - scan shift, chain 5 misordered
     - fails as it must (flop 1023, the first of the two, unknown where a
       known bit was due)
     - 98 s
   * - reset, final netlist
     - pass. 623 ``clk`` and 156 ``hclk`` cycles checked with no unknown
       output. STATUS read 0x00000004 (core in reset) in the first ``hclk``
       cycle after release and 0x00000002 at the end.
     - 7 s
   * - reset, ``ahb_readyout`` register without reset
     - fails as it must (``ahb_readyout`` unknown in all 188 ``hclk``
       cycles, both STATUS reads unanswered)
     - 7 s

As at two lanes, the shift shows connectivity and order only, and the shift
mode's timing is left to sign-off.

Spare cells
-----------

Both blocks carry spare modules, which the spare ECO places on each released
layout with their inputs tied and their outputs open (``make spares``). Since
no spare has a clock or a scan input, the chains above are those of the
released layouts. The spare check holds an ECO layout to its settings
(``flow/spares.toml``) and to the released chain listing. You run it on each
level with::

    make check-spares
    make TOP=render_engine_l3 check-spares

It reads ``build/spares/final.def`` or ``build/spares_l3/final.def``, which it
never rebuilds, recomputes the grid from the layout's rows and macros as the
spare plan does, and prints one line for each check:

.. list-table::
   :header-rows: 1

   * - check
     - fails on
   * - spare count
     - a module that holds other than the settings' content with one tie-low
       and one tie-high cell, a module at no grid or dense point, a point
       without a module, a cell whose name does not give its type
   * - spare places
     - a cell beyond the settings' spread from its module's point (the far
       edge may reach one cell width further), a grid point or module centre
       more than half a pitch from its lattice point, a spare on a macro or in
       the keep-out band in front of a macro's pins, a spare not FIXED
   * - tied inputs
     - an input that is open or on a net other than its own module's ``_low``
       and ``_high`` nets, a tie net that its module's tie cell does not drive
       or that holds a pin of another cell
   * - open outputs
     - a logic output on a net, a spare pin on a clock net (by its use, its
       name, or a clock buffer or gate driving it), a spare in the chain
       listing
   * - SLVT share
     - SLVT cells above the specification's share of the placed cells, the
       spares counted
   * - coverage
     - a logic cell more than 30 um from the nearest module. The share of
       cells within 20 um is reported.

Coverage is measured from the centre of each module's cells, where the plan
measures from its point, so the two can differ by a few tenths. A missing
file, a level that the settings do not hold or a master in no LEF fails the
check. Legal placement and the routing of the ties are left to sign-off.

``make ci-spares``, one of the common steps of ``make check``, runs the check
on a small case in ``tests/spares`` and on 13 bad inputs, each of which must
fail at its fault. The case holds one 256x32 macro, two grid modules (one of
them moved out of the macro's pin band) and one dense module, with settings
and a chain listing of its own, and ``tests/spares/make_case.py`` generates
its layout. The bad inputs are a module moved off its point, a module in the
pin band, a spare not fixed, a spare output on a net, an input on another
module's net, an input left open, a tie net without its tie cell, a missing
cell type, a missing module, a spare in the chain listing, a spare input on a
clock net, spares made SLVT and a missing chain listing. The step takes about
5 s.

The runs below were made in the release run of record ``release_1_4``, on
the spare ECO layouts whose final DEFs have a SHA-256 beginning c58f4ef8b34e
(two lanes) and 61ab898145ce (three lanes), with the released chain listings
(d8218ead4066 and ffde23070bf5). The first plan's layouts, with one OR2 and
two NOR2 in a module on the same sites, gave the same lines.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - time
   * - ``render_engine``
     - pass. 861 cells in 41 modules (37 on the grid, 4 dense), 1,640 inputs
       tied, 779 outputs open, SLVT 13.2% of 52,579 cells, farthest logic
       cell 25.5 um from a module, 98.6% within 20 um
     - 6 s
   * - ``render_engine_l3``
     - pass. 1,134 cells in 54 modules (49 on the grid, 5 dense), 2,160 inputs
       tied, 1,026 outputs open, SLVT 13.6% of 74,743 cells, farthest logic
       cell 26.2 um, 99.0% within 20 um
     - 8 s

ID register ECO
---------------

The ID register of release 1.5 rewires spare cells only, so the chains and
the scan flops are those of the released layouts, and ``make scan-sim`` and
``make reset-sim`` run unchanged on the ID layout's netlist. Three project
checks hold the ECO to its plan (``build/id/plan.json``, written by ``make
id-plan``):

.. list-table::
   :header-rows: 1

   * - command
     - fails on
   * - ``make check-spares``, on the ID layout
     - every rule above for the spares that the plan does not use; a wired
       spare that the plan does not name; a used spare whose pins differ from
       the plan's connections
   * - ``make check-id-connections``
     - a changed pin connection that the plan does not name, a planned change
       that is missing, a net added that the plan does not add; it also lists
       the nets whose wires moved without a pin change, and gives the wire of
       the changed nets before and after
   * - ``make check-hold-buffers``
     - a hold cell count other than the spare ECO layout's

``make ci-spares`` runs both checks on a small generated case in
``tests/id`` (``tests/id/make_case.py``) and on its bad copies: an unplanned
connection change, a missing planned change, a pin moved against the plan,
an unplanned new net, a plan of another layout, a wired spare outside the
plan, a used spare wired against the plan or with its output left open, a
plan naming a missing spare or another level, and an ECO case run without its
plan. Sign-off's frozen check, not these, compares the cells and fill of the
two layouts.

On the work tree's build of the ID layouts both checks passed at both levels
(record ``id_eco``): 14 and 16 used spares in five modules with 52 and 58
pins as planned and no other spare wired, 1,602 and 2,118 inputs still tied,
and 53 and 60 pins rewired on 40 and 44 nets, every one as planned.


1.1 GHz speed grade
-------------------

The grade has the two-lane block's scan architecture: 15,391 scan flops in
eight chains stitched by clock leaf after its tree, chains 0 to 5 of 2,160
flops, chain 6 of 2,159 on ``clk`` and chain 7 of 272 on ``hclk``, with the
five reset synchronizer flops left out. Its 325 clock gates take ``test_mode``
as their test enable, and shift mode keeps its 10 ns clocks. The scan shift
through every chain and the reset from unknown state passed on the grade's
hand-off netlist (``make TOP=render_engine_1100 scan-sim reset-sim``, in its
``make signoff``, record ``release_1_6``).

The grade's metal revision step is checked at gate level by ``make
grade-revision-step``: one reader pin of revision bit 0 is moved from its
tie-low net to the wrapper's tie-high net on a copy of the hand-off netlist,
and the grade's bench reads ID on both netlists with the run ``registers``.
The unchanged netlist must read 0x0001_1602, the copy 0x0001_1612, and the
copy must fail when revision 0 is expected, which it does only on the
revision field (record ``grade_revision_step``).


Compact block
-------------

The compact block has the two-lane block's scan architecture and counts:
15,327 scan flops in eight chains stitched by clock leaf after its tree,
chains 0 to 5 of 2,151 flops, chain 6 of 2,149 on ``clk`` and chain 7 of 272
on ``hclk``, with the five reset synchronizer flops left out, and 324 clock
gates that take ``test_mode`` as their test enable. Shift mode keeps its 10 ns
clocks. The scan shift through every chain and the reset from unknown state
passed on the compact block's hand-off netlist (``make
TOP=render_engine_compact scan-sim reset-sim``, in its ``make signoff``,
record ``release_1_7``). Its ID is read at gate level on the same netlist, and
on a copy with one revision bit set, by ``make compact-netlist-id``
(Verification, Compact block).
