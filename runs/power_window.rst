Power over the steady window
============================

The sustained run of the testbench lasts 125.0 us. For the first 58 us it
loads the eight kernels over AHB-Lite with the datapath idle, and the first
tile leaves at 70.4 us. Sign-off's power check of releases 1.0 to 1.2 took
the activity of that whole run, so about half of the average was the kernel
load, and the figure was below the power while rendering. The sign-off
configuration now counts only the steady window that the bench prints,
``steady_from_ns`` to ``steady_to_ns``, from the completion of the first to
that of the last of six tiles (70,425 to 124,776 ns, five tile periods).

This record measures release 1.2's layout over that window and over the whole
run, checks the windowed figure by a second measurement
(``make power-window``), and derives the power goal for the window and the
energy per tile from it.

Sign-off over the window and over the whole run
-----------------------------------------------

The layout is release 1.2's, built from a clean checkout of commit
``3d88f13`` (record ``release_1_2``). The current sources give the same
two-lane synthesized netlist. Its flow folder was copied into a work tree of the branch,
``make macro-libs`` wrote the macro Liberty, and
``signoff run signoff/render_engine.toml --only power -j 4`` ran there (run
``power_window``)::

    PASS  power        4 of 4 items passed, 736 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 70425 to 124776 ns of the run's 125000
    figures: power_mw=23.691

A copy of the configuration without ``from_ns`` and ``to_ns`` then measured
the same layout over the whole run. It gave 21.375 mW, release 1.2's recorded
figure, and the power tables that it builds for release 1.2 equal the
committed ones in every entry::

    PASS  power        4 of 4 items passed, 634 s
    figures: power_mw=21.375

The two runs took 12:19 and 10:38 of wall time at 4 cores, and no process of
either grew past 1.9 GB.

.. list-table::
   :header-rows: 1

   * - group, mW
     - run ``release_1_2``, whole run
     - run ``power_window``, steady window
   * - registers
     - 5.30
     - 6.44
   * - clock network
     - 4.45
     - 4.79
   * - combinational logic
     - 1.63
     - 2.46
   * - macros, as specified
     - 10.00
     - 10.00
   * - total
     - 21.38
     - 23.69
   * - energy per tile, nJ
     - 
     - 257.5

The window draws 10.8% more than the whole run, and the increase is all in
the logic (11.38 to 13.69 mW, +20%). The energy per tile is the windowed power
times the tile period of 10,871 cycles at 1 ns, 257.5 nJ. The whole run's
figure would give 232.4 nJ and understate a rendered tile by 10%.

Second measurement
------------------

``make power-window`` measures the same layout apart from sign-off, over
tiles 2 to 5 of the run. ``scripts/power_window.py`` first checks that the
sign-off folder holds a passed power check over the bench's steady window and
that it read the same DEF. It then runs the sustained run on the RTL, reads
the completion cycle of each tile from its log and checks them against the
bench's window figures. It runs the routed netlist (``build/flow/final.v``)
in the four-state simulator at zero delay, with the cell models of the scan
and reset simulations, and writes a SAIF of the toggles from the completion of
tile 2 to that of tile 5 (92,165.5 to 124,775.5 ns, 32,610 cycles). The
netlist run must reach every tile at the RTL run's cycle with no error.
``flow/power_window.tcl`` reads the final database, the flow's own extraction
(``final.spef``) and the SAIF at TT, and ``report_power`` gives the power of
the cells. The script adds the specified macro power, checks that at least
95% of the pins took their activity from the SAIF, and fails when the two
figures differ by more than 3%::

    power window: sign-off measured the steady window, 70425 to 124776 ns
      6 tiles done at cycles 70424, 81295, 92165, 103035, 113905, 124775
    power window: tiles 2 to 5, 92165.5 to 124775.5 ns, 32610 cycles
    gate_activity: stopped at 124775500 ps with no error
      tiles 0 to 5 done at the RTL run's cycles
    power window: 228444 of 228444 pins take their activity from the window
      Sequential                6.615 mW
      Combinational             2.783 mW
      Clock                     4.854 mW
      Macro                     0.004 mW
      Pad                       0.000 mW
      macros, as specified     10.000 mW (2 fakeram7_256x32, 6 fakeram_256x128)
      total                    24.255 mW
    power window: sign-off's power 23.691 mW over 54351 ns
    PASS power window: 24.255 mW over tiles 2 to 5, sign-off 23.691 mW, difference +2.38% (at most 3.0%)

The whole target took 12:06 of wall time at 4 threads, 11.5 minutes of it in
the netlist run, and at most 2.4 GB in one process. It gave 24.255 mW in two
runs. The SAIF names 244 pins more than sign-off counts (228,444 against
228,200), as many as the block has signal ports.

The two figures differ by the window, the extraction and the simulation, and
the window is most of it. Probes in the build folder read the same layout
with each of the two extractions and with SAIFs of tiles 2 to 5 and of tiles
0 to 5, the latter over exactly sign-off's window:

.. list-table::
   :header-rows: 1

   * - activity
     - extraction
     - total, mW
     - against sign-off
   * - sign-off's own run, steady window
     - sign-off's
     - 23.691
     - 
   * - SAIF, tiles 0 to 5
     - sign-off's
     - 23.685
     - -0.03%
   * - SAIF, tiles 0 to 5
     - the flow's
     - 23.815
     - +0.52%
   * - SAIF, tiles 2 to 5
     - sign-off's
     - 24.118
     - +1.80%
   * - SAIF, tiles 2 to 5
     - the flow's (``make power-window``)
     - 24.255
     - +2.38%

Over the same window and with the same extraction the four-state SAIF, read
in the flow's power setting, and sign-off's own toggle count agree within
0.03%, so the simulation and the two power settings add almost nothing. The flow's extraction adds about 0.13 mW, all of it switching
power (4.75 against 4.62 mW over tiles 0 to 5), because it loads the nets
somewhat more than sign-off's extraction, as it does the tile inputs' nets
(Implementation, Hold buffers). The shorter window adds about 0.44 mW: over tiles 2 to
5 the combinational logic draws 11% more and the registers 2.6% more than
over tiles 0 to 5, while the clock network stays at 4.85 mW. The datapath
toggles more while it renders the later tiles of the workload's case, which
differ in content. Which tile draws most was not measured.

The check was seen to fail on two bad inputs. Given the sign-off folder of the
whole run, it stops before the simulation::

    power window: sign-off's power 21.375 mW over 125000 ns
    power window: FAIL sign-off's power covers 125000 ns of the run, not the bench's steady window of 54351 ns
    make: *** [Makefile:236: power-window] Error 1

Given a copy of the window run's report with its power lowered by 4%, it
fails on the difference::

    FAIL power window: 24.255 mW over tiles 2 to 5, sign-off 22.743 mW, difference +6.65% (at most 3.0%)
    make: *** [Makefile:238: power-window] Error 1

A missing sign-off folder, a power report with a row cut short, an
annotation report with an unknown line, a missing power report and a
sign-off folder that read another DEF each failed the same way.

Three-lane level
----------------

The target takes the level from ``TOP``. It was run at three lanes on the
derivative's release layout (record ``release_1_3``), in a copy of that
run's build folder, against the release run's own sign-off folder, at 4
threads::

    make power-window TOP=render_engine_l3 THREADS=4 POWER_SIGNOFF=build/signoff/render_engine_l3

The sign-off folder is the target's default, given here by name. The
netlist ran every tile at the RTL run's cycle with no error::

    power window: sign-off measured the steady window, 68251 to 111732 ns
      6 tiles done at cycles 68250, 76947, 85643, 94339, 103035, 111731
    power window: tiles 2 to 5, 85643.5 to 111731.5 ns, 26088 cycles
        gate_activity: stopped at 111731500 ps with no error
    power window: 324592 of 324592 pins take their activity from the window
      Sequential                8.327 mW
      Combinational             3.376 mW
      Clock                     6.881 mW
      Macro                     0.006 mW
      Pad                       0.000 mW
      macros, as specified     13.000 mW (2 fakeram7_256x32, 8 fakeram_256x128)
      total                    31.590 mW
    power window: sign-off's power 30.839 mW over 43481 ns
    PASS power window: 31.590 mW over tiles 2 to 5, sign-off 30.839 mW, difference +2.43% (at most 3.0%)

The whole target took 15:14 of wall time, 14.7 minutes of it in the netlist
run, and at most 4.5 GB in one process.

An earlier trial (run ``power_window_l3``) ran the target on a layout whose
clock tree and ECO settings were never committed, before the lane hold. Its
figures stand for no recorded layout and only showed that the check works
at three lanes:

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off, steady window (mW)
     - ``make power-window``, tiles 2 to 5 (mW)
     - difference
   * - release 1.2, two lanes
     - 23.691
     - 24.255
     - +2.38%
   * - trial at three lanes, run ``power_window_l3``
     - 31.071
     - 31.831
     - +2.45%
   * - release 1.3, three lanes (record ``release_1_3``)
     - 30.839
     - 31.590
     - +2.43%

At both levels the second measurement reads about 2.4% above sign-off's. Its
window is shorter and its extraction is the flow's, which at two lanes
explained the difference.

Goals
-----

The power goal of 21.4 mW was release 1.1's whole-run figure (record
``release_1_1``). It keeps that meaning over the window when it is scaled by
the ratio of window to whole run on release 1.2's layout
(23.691 / 21.375 = 1.108): 21.4 mW becomes 23.72 mW, and release 1.2 stays
within it by 0.03 mW, as it stayed within 21.4 mW by 0.02 mW over the whole
run. Only the measurement moved, and the bound's intent is unchanged.

The three-lane derivative's energy per tile must stay within 10% of the
two-lane block's, so its bound is 1.10 x 257.5 nJ, 283.3 nJ, taken as power
times the derivative's own tile period.

What was not checked
--------------------

- Release 1.1's layout was not measured over the window. Its windowed bound
  assumes that it had the same ratio of window to whole run as release 1.2,
  whose netlist differs only in the ring read.
- The sign-off folders of releases 1.0 and 1.1 were not at hand, so their
  columns of the power tables are carried over from the committed tables. The
  whole run of both is taken to last 125,000 ns, since the bench and the tile
  period (10,871 cycles) are the same.
- The three-lane difference was not split into its causes by probes, as the
  two-lane one was.
- Only the power check ran on release 1.2's layout. The release run (record
  ``release_1_3``) then signed off both levels in full over the window, goals
  included, and the two-lane layout's IR drop at the windowed power came to
  0.57% on VDD and 0.75% on VSS.
- Both measurements leave glitch power out, since both simulations run
  without cell delays, and the macro power is the specified figure, so the
  windowed power and the energy per tile are estimates.
