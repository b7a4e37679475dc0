Lane hold and the derivative's last margins
===========================================

The derivative's layout of record ``l3_first_layout`` (run ``l3_skew_20``)
met every limit but drew 34.006 mW over the steady window, 295.8 nJ a tile
against the goal of 283.3 nJ. Its lanes 1 and 2 ran through the forward round
with no work, and lane 2 through the last inverse round with no kernel. The
RTL now holds such a lane through the image port's registered stall copies
(Design review, R14), and the kernel access reads a defined lane at its
unused fourth lane code (R13). The two-lane synthesized netlist and final DEF
stay byte-equal to release 1.2's. Each run below rebuilt the derivative at 8
threads, and sign-off's figures are from ``--only slack,electrical`` and
``--only power`` on its final DEF.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - setup, SS (ps)
     - hold, FF (ps)
     - power (mW)
     - energy (nJ)
   * - ``l3_skew_20``
     - record ``l3_first_layout``
     - 577
     - +42.5
     - +3.7
     - 34.006
     - 295.8
   * - ``l3_lane_hold``
     - lane hold and the kernel access read, commit ``3de6b9a``
     - 288
     - +33.8
     - +3.0
     - 31.071
     - 270.2
   * - ``l3_eco_margins``
     - hold repaired to 7 ps in the ECO, rst_n bounded 15 ps tighter in its
       setup repair
     - 311
     - +35.1
     - +4.9
     - 
     - 
   * - ``l3_reset_gate``
     - rst_n also bounded 15 ps tighter at global routing, and
       ``image_out_valid``'s gate rebuilt in the ECO
     - 319
     - +38.3
     - +5.6
     - 30.826
     - 268.1
   * - ``l3_setup_45``
     - setup repaired to 45 ps at global routing and in the ECO
     - 318
     - +49.6
     - +5.3
     - 30.839
     - 268.2

Synthesis gave 68,202 cells, 52 fewer than before the hold. The hold cells
fell from 577 to 288 with the same flow settings. Their classes were not
counted on that layout, so the cause of the fall is not known. The tile
period stayed at 8,697 cycles and every bench run stayed bit-exact.

Setup
-----

On ``l3_lane_hold`` the worst setup path at SS was rst_n to
``image_out_valid``, which starts at the clock's mean arrival (334.8 ps at
SS on the derivative's tree) and must reach the port by 500 ps::

    0.3348 ^ rst_n (in)
    0.3615 ^ input4445/Y (BUFx6f_ASAP7_75t_SL)
    0.3740 v rebuffer3843/Y (INVx8_ASAP7_75t_SL)
    0.4213 v _096215_/Y (OR4x1_ASAP7_75t_SL)
    0.4355 ^ _096216_/Y (INVx3_ASAP7_75t_SL)
    0.4590 ^ output4604/Y (BUFx6f_ASAP7_75t_SL)
    0.4662 ^ image_out_valid (out)
    0.0338   slack (MET)

The next worst path, in lane 0's FFT, had +51.7 ps. A bound 15 ps tighter
on rst_n's paths in the ECO's setup repair only resized the OR4 and gained
0.7 ps (``l3_eco_margins``), and at global routing the same bound left the
path where it was after every repair step. Synthesis builds the handshake
AND of rst_n and three registers as an inverted OR4, whose 41 to 47 ps is the
slowest part of the path. The ECO now rebuilds that gate as
NOR2(~rst_n, OR3(...)) (``flow/reset_gate.tcl``), which leaves one NOR2 between
the reset's inverter and the port buffer. The flow then read the path at
+53 ps, and so did sign-off on ``l3_reset_gate``::

    0.3420 v rst_n (in)
    0.3634 v input4445/Y (BUFx12f_ASAP7_75t_SL)
    0.3835 ^ rebuffer3843/Y (INVx8_ASAP7_75t_SL)
    0.4124 v _096215__reset_nor/Y (NOR2x1_ASAP7_75t_SL)
    0.4400 v output4604/Y (BUFx12f_ASAP7_75t_SL)
    0.4470 v image_out_valid (out)
    0.0530   slack (MET)

The worst paths of ``l3_reset_gate`` were then five register paths into the
FFT twiddle multipliers, from +38.3 to +39.7 ps at SS, the worst in lane 2::

    Startpoint: u_render_engine.g_lane[2].u_lane.u_fft.u_stage4.out_re[3]$_DFF_P_
    Endpoint: u_render_engine.g_lane[2].u_lane.u_fft.u_twiddle_b.u_multiplier.product_ri[26]$_DFF_P_
    0.0383   slack (MET)

The repair to 30 ps had left them, so the derivative repairs setup to 45 ps at
global routing and in the ECO (``l3_setup_45``).

Hold
----

On ``l3_lane_hold`` the worst hold paths at FF were scan shift paths between
neighbouring flops of different units, QN straight to SI with no cell
between them, where sign-off read +3.0 ps and the flow +5.2 ps::

    Startpoint: u_render_engine.g_lane[1].u_lane.u_corner_turn.u_transpose.queue[15][23]$_DFF_P_
    Endpoint: u_render_engine.g_lane[2].u_lane.u_corner_turn.u_transpose.g_word[1].value[29]$_DFF_P_
    0.0030   slack (MET)

The derivative's ECO now repairs hold to 7 ps instead of 5, for 23 more hold
cells, and sign-off read +4.9 ps on ``l3_eco_margins``.

Congestion and routing
----------------------

On ``l3_reset_gate`` the first global routes were 2,222 tracks short on
1,766 gcell edges, and the routes after repair had no overflow. The tightest
spot, at (60.4, 75.2) um in the multiplier band west of lane 2's kernel bank,
was at 113% of what detailed routing can fill, and 0.1% of the die was above
100%. The router left no violations, with 577,511 um of wire. The layout
picture and the congestion map of the release run are in the Implementation
document.

What was not checked
--------------------

- The power of ``l3_eco_margins`` was not measured, since the next run
  followed before its power run had been started.
- Only timing, limits and power were signed off on these runs. The release
  run signs off the last one in full (record ``release_1_3``).
- The energy per tile is an estimate, like every power figure of the block,
  because the macro power is the specified figure and glitch power is left
  out.
