Releases 1.0 to 1.2 were signed off with the power averaged over the whole
sustained run, 0 to 125,000 ns. Sign-off now averages it over the steady
window only, from the completion of the first of the run's six tiles to that
of the last (``steady_from_ns`` to ``steady_to_ns``, 70,425 to 124,776 ns).
The first 58 us of the run load the kernels with the datapath idle, so a
whole-run figure is lower than the power while rendering, and the two kinds of
figure must not be compared with each other. Every figure below is at TT in
mode ``func``, with the macros at their specified power, so each is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - measured over
     - power, mW
     - energy per tile, nJ
   * - ``release_1_0``
     - release 1.0
     - whole run, sign-off
     - 34.70
     - 
   * - ``release_1_1``
     - release 1.1
     - whole run, sign-off
     - 21.40
     - 
   * - ``release_1_2``
     - release 1.2
     - whole run, sign-off
     - 21.38
     - 
   * - ``power_window``
     - release 1.2
     - steady window, sign-off
     - 23.69
     - 257.5
   * - ``power_window``
     - release 1.2
     - tiles 2 to 5, ``make power-window``
     - 24.26
     - 

On release 1.2's layout the window draws 10.8% more than the whole run
(23.691 mW in run ``power_window`` against 21.375 mW in run ``release_1_2``),
and all of the increase is in the logic. The energy per tile is the windowed
power times the longest interval between two images of the run, which is the
first interval, 10,871 cycles, one more than the sustained tile period of
10,870. That gives 23.69 mW x 10,871 cycles x 1 ns = 257.5 nJ (run
``power_window``). A whole-run figure gives no energy per tile: release 1.2's
21.38 mW would give 232.4 nJ and understate a rendered tile by 10%.

The sign-off goal for the window is 23.72 mW. It is release 1.1's bound of
21.4 mW over the whole run (run ``release_1_1``), scaled by the ratio of
window to whole run that release 1.2's layout gives (23.691 / 21.375 = 1.108,
runs ``power_window`` and ``release_1_2``). Only the measurement changed,
and the design, the workload and the bound's meaning stay the same. Release
1.2 stays within the new goal by 0.03 mW, as it stayed within 21.4 mW by
0.02 mW over the whole run. The goal applies to windowed figures alone,
and a whole-run figure is never held to it.

``make power-window`` checks the windowed figure by a second measurement. It
runs the routed netlist in the four-state simulator at zero delay over tiles
2 to 5 of the sustained run, reads the activity with the flow's extraction at
TT, and adds the specified macro power. It fails when its figure differs from
sign-off's by more than 3%, when the sign-off folder that it is given did not
measure the steady window or read another layout, and on a missing file or a
report line that it does not understand. On release 1.2's layout it gave
24.255 mW against sign-off's 23.691 mW, +2.38% (record ``power_window``).
Most of the difference is the shorter window, whose tiles toggle more of the
datapath, and about 0.5% is the flow's extraction. By default the target
reads the sign-off folder of ``make signoff``, and ``POWER_SIGNOFF`` names
another one:

.. code-block:: sh

   signoff run signoff/render_engine.toml --only power -j 4 --out build/signoff_power
   make power-window POWER_SIGNOFF=build/signoff_power

From release 1.4 both blocks carry spare cells (Integration notes, Spare
cells). Every spare input is tied to its module's tie cells and every output
is open, so no spare toggles and a spare draws leakage alone. ``make
spare-power`` reads the hand-off layout with the flow's extraction at TT and
at SS, one corner a session, and reports the spares' count, area and power by
type. At both corners and both levels the spares' internal and switching
power is zero. Their leakage is under 1% of the block's leakage in the same
session (``make spare-power`` and ``make TOP=render_engine_l3 spare-power`` on
the layouts of record ``release_1_4``):

.. list-table::
   :header-rows: 1

   * - block
     - corner
     - spare cells
     - spare area, um2
     - spare leakage, uW
     - block leakage, uW
     - spares' share
   * - ``render_engine``
     - TT
     - 861
     - 83.1
     - 1.15
     - 134.6
     - 0.85%
   * - ``render_engine``
     - SS
     - 861
     - 83.1
     - 10.57
     - 1,086.9
     - 0.97%
   * - ``render_engine_l3``
     - TT
     - 1,134
     - 109.4
     - 1.51
     - 203.9
     - 0.74%
   * - ``render_engine_l3``
     - SS
     - 1,134
     - 109.4
     - 13.92
     - 1,624.3
     - 0.86%

The SS corner is at 100 C and 0.63 V, where the spares leak 9.2 times as much
as at TT (25 C, 0.7 V). At TT they add 1.1 uW to the two-lane block's
23.69 mW over the steady window and 1.5 uW to the derivative's 30.84 mW, under
0.01% of either. The block's leakage in these sessions rests on the power
command's default activity at the ports, not on the bench, and so differs
from sign-off's leakage row in the tables below. The spares' figure does not
depend on activity, because their inputs are constant. For a sign-off run of
a spare ECO layout, ``make power-table`` gives the spares as a unit and their
leakage in uW as a row of the group table. Sign-off's own figure for the
spares, from the release run of record ``release_1_4``, is 1.15 uW at two
lanes and 1.51 uW at three.

Release 1.5 rewires 14 spares at two lanes and 16 at three into the ID
register, whose gates switch only with the bus address and a read of ID. Over
the steady window sign-off's power is 23.693 mW and 30.841 mW, as in release
1.4, and ``runs/signoff.csv`` gives the two-lane figure as 23.6928 mW against
release 1.4's 23.6926 mW (record ``release_1_5``). The spares that stay tied
leak as before, less the share of the 14 and 16 rewired cells, which now
switch as logic.

The 1.1 GHz grade is measured with its bench's ``clk`` at 0.909 ns and
``hclk`` at its own 4.0 ns, which the power run's log prints (``clk 0.909 ns,
hclk 4.000 ns``), and with the macros at 1.65 and 0.55 mW, their specified
power taken to 1.1 GHz (Design review, G1). Over the steady window it draws
27.29 mW. Over the longest interval between two images, 10,871 cycles of
0.909 ns, a tile then takes 269.6 nJ, 1.05 times the 1.0 GHz block's 257.6 nJ
and within the bound of 283.3 nJ (record ``release_1_6``):

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 GHz block (mW)
     - grade (mW)
     - grade, nJ a tile
   * - macros
     - 10.00
     - 11.00
     - 108.7
   * - clock tree
     - 4.79
     - 6.08
     - 60.1
   * - registers
     - 6.44
     - 7.35
     - 72.6
   * - logic
     - 2.46
     - 2.85
     - 28.2
   * - total, leakage included
     - 23.69
     - 27.29
     - 269.6

The logic, tree and registers take 160.9 nJ a tile against 148.8 nJ in the
1.0 GHz block and a share of 174.6 nJ. Their energy a tile grows by 8%: the
grade has 1,072 more placed cells, 21.4% of them SLVT against 13.2%, and a tree
with more buffers for its 15 ps skew bound and climbed SRAM gates. Leakage is
0.23 mW against 0.16 mW.

The compact block is measured as the two-lane block, at 1.0 GHz with the
macros at their specified power. Over the steady window it draws 23.79 mW
(23.788 mW in ``runs/signoff.csv``), 258.6 nJ a tile, against the goal of
23.72 mW: 0.07 mW over, its one open item (record ``release_1_7``, ``tb/pending``):

.. list-table::
   :header-rows: 1

   * - group
     - two-lane block (mW)
     - compact block (mW)
     - compact block, nJ a tile
   * - macros
     - 10.00
     - 10.00
     - 108.7
   * - clock tree
     - 4.79
     - 4.83
     - 52.5
   * - registers
     - 6.44
     - 6.54
     - 71.1
   * - logic
     - 2.46
     - 2.41
     - 26.2
   * - total, leakage included
     - 23.69
     - 23.79
     - 258.6

The flip-flops draw 0.10 mW more and the clock buffers 0.08 mW more than the
two-lane block's (6.541 against 6.439 mW and 4.232 against 4.156 mW, by kind
of cell), while the logic and hold cells draw 0.05 mW less. The setup repairs
upsized more flip-flops on the longer wires of the narrower channels: 129
SDFHx4 in SLVT against 38, and an SLVT SDFHx1 draws 3.6 times an LVT one. The
two-lane block met the goal
by 0.03 mW. Five layouts with other trees and register settings were measured,
none under the goal (record ``compact_first_layout``): power recovery in the
repair, no SLVT flip-flops (24.216 mW), a setup margin of 20 ps in the repair
(23.873 mW), no SDFHx4 flip-flops (24.077 mW) and sink clusters of 30 in the
tree (23.816 mW).

The two-lane block's tables of release 1.4 set the spare ECO's layout beside
release 1.3's, both over the steady window (``make power-table
POWER_RUNS="release_1_3=FOLDER release_1_4=FOLDER"
POWER_OUT=doc/power_tables_1_4.rst``, with each run's sign-off folder):

.. include:: power_tables_1_4.rst

The tables of releases 1.0 to 1.2 and of the window's first measurement
follow, as generated then.

The tables below split the sign-off figures by group, by unit and by clock
gate. Each column names its run and what it was measured over.

.. include:: power_tables.rst
