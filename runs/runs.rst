Runs
====

One row for each layout run that decided something. Slack is at the slow
corner for setup and the fast corner for hold, on ``clk``, with scan flops,
clock gates, 5% derates and the specified uncertainty. The record of each run
is in this folder, named in the first column.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - utilization
   * - ``first_placement``
     - ``cc62090``
     - global placement
     - 52,476
     - -68.4
     - -3,044
     - 
     - 0.0997
     - 
     - 
   * - ``first_placement``
     - ``cc62090``
     - detailed placement and repair
     - 52,476
     - 0
     - 0
     - 
     - 
     - 
     - 56%
   * - ``control_region``
     - ``5267922``
     - detailed placement
     - 53,571
     - 0
     - 0
     - 
     - 0.0993
     - 
     - 57%
   * - ``control_region``
     - ``5267922``
     - global route probe
     - 53,571
     - 0 (worst +14)
     - 0
     - +3.3
     - 0.2% of the die over 100%
     - 
     - 
   * - ``clock_tree``
     - ``98d7172``
     - clock tree and repair
     - 53,967
     - 0
     - 0
     - +9.78
     - 
     - 
     - 59%
   * - ``routing_first_pass``
     - ``d7a5043``
     - detailed routing
     - 53,967
     - 0
     - 0
     - +10.00
     - none after repair
     - 1 router marker, then 0
     - 
   * - ``scan_after_tree``
     - ``d7a5043``
     - global routing
     - 53,967
     - 0
     - 0
     - +10.00
     - none
     - 
     - 
   * - ``signoff_first``
     - ``d7a5043``
     - full sign-off, failed
     - 53,773
     - +26.9
     - 0
     - +10.2
     - none
     - 0
     - 
   * - ``signoff_second``
     - ``9f4cfac``
     - full sign-off, record open, reset simulation failed
     - 53,773
     - +42.0
     - 0
     - +10.0
     - none
     - 0
     - 
   * - ``signoff_final``
     - ``6f3c0fb``
     - full sign-off, record open
     - 61,202 placed
     - +33.3
     - 0
     - +9.96
     - none
     - 0
     - 58.2%
   * - ``signoff_recorded``
     - ``3bf22ac``
     - full sign-off, ``SIGNOFF PASS``
     - 61,202 placed
     - +33.3
     - 0
     - +9.96
     - none
     - 0
     - 58.2%
   * - ``signoff_clean``
     - ``11c19ac``
     - clean checkout to GDS and full sign-off, ``SIGNOFF PASS``
     - 61,202 placed
     - +33.3
     - 0
     - +9.96
     - none
     - 0
     - 58.2%
   * - ``hold_buffers``
     - ``74372e0``
     - fixed outline to GDS, flow reports (run ``hold_closure``)
     - 57,464 placed
     - 0 (flow)
     - 0
     - +5.11 (flow)
     - 0.1% of the die over 100% before repair
     - 0
     - 57.5%
   * - ``signoff_closure``
     - ``74372e0``
     - full sign-off, failed on slew and record
     - 57,464 placed
     - +35.9
     - 0
     - +0.2
     - none
     - 0
     - 57.3%
   * - ``signoff_closure``
     - ``fa5bccc``
     - full sign-off, record open
     - 57,225 placed
     - +47.2
     - 0
     - +4.0
     - none
     - 0
     - 57.2%
   * - ``release_1_0``
     - ``6a5c143``
     - clean checkout to GDS, views and full sign-off, ``SIGNOFF PASS``
     - 57,225 placed
     - +47.2
     - 0
     - +4.0
     - none
     - 0
     - 57.2%
   * - ``power_recovery``
     - ``98ea8ce``
     - routed; timing, limits and power checks only
     - 55,220 placed
     - +57.3
     - 0
     - +2.8
     - none
     - 0 (router)
     - 58.5%
   * - ``power_recovery``
     - ``f6f9da7``
     - routed; timing, limits and power checks only
     - 52,802 placed
     - +38.8
     - 0
     - +2.1
     - none
     - 0 (router)
     - 57.8%
   * - ``power_recovery``
     - ``4d5d181``
     - routed; timing, limits and power checks only
     - 53,133 placed
     - +21.9
     - 0
     - +4.9
     - none
     - 0 (router)
     - 57.6%
   * - ``release_1_1``
     - ``21927ed`` and the release documents
     - full sign-off in the working tree with ``--record``, ``SIGNOFF PASS``
     - 53,133 placed
     - +21.9
     - 0
     - +4.9
     - none
     - 0
     - 57.6%
   * - ``release_1_1``
     - ``c6c28df``
     - clean checkout to GDS, views and full sign-off, ``SIGNOFF PASS``
     - 53,133 placed
     - +21.9
     - 0
     - +4.9
     - none
     - 0
     - 57.6%
   * - ``closure_1_2``
     - ``9e77e8b`` with release 1.1's flow
     - routed; flow timing only
     - 47,783 synthesized
     - +17.0 (flow)
     - 0
     - +5.1 (flow)
     - none
     - 0 (router)
     - 58%
   * - ``closure_1_2``
     - ``9b39075``
     - full sign-off in the working tree, ``SIGNOFF FAIL`` on the hold goal
     - 51,715 placed
     - +56.1
     - 0
     - +3.4
     - none
     - 0
     - 57.3%
   * - ``release_1_2``
     - ``ce40269`` and the release documents
     - full sign-off in the working tree with ``--record``, ``SIGNOFF PASS``
     - 51,718 placed
     - +56.1
     - 0
     - +4.4
     - none
     - 0
     - 57.3%
   * - ``release_1_2``
     - ``3d88f13``
     - clean checkout to GDS, views and full sign-off, ``SIGNOFF PASS``
     - 51,718 placed
     - +56.1
     - 0
     - +4.4
     - none
     - 0
     - 57.3%
   * - ``power_window``
     - release 1.2's layout (``3d88f13``)
     - sign-off power only, over the steady window and over the whole run,
       and ``make power-window``
     - 51,718 placed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``l3_first_layout``
     - ``3425018``, run ``l3_base``
     - derivative routed, sign-off timing only
     - 68,254 synthesized
     - +45.2
     - 0
     - +3.5
     - none
     - 0 (router)
     - 
   * - ``l3_first_layout``
     - run ``l3_skew_20``
     - derivative routed, sign-off timing and power only
     - 73,803 placed
     - +42.5
     - 0
     - +3.7
     - none
     - 0 (router)
     - 
   * - ``l3_lane_hold``
     - ``3de6b9a``, run ``l3_lane_hold``
     - derivative routed, sign-off timing and power only
     - 68,202 synthesized
     - +33.8
     - 0
     - +3.0
     - none
     - 0 (router)
     - 
   * - ``l3_lane_hold``
     - run ``l3_reset_gate``
     - derivative routed, sign-off timing and power only
     - 68,202 synthesized
     - +38.3
     - 0
     - +5.6
     - none
     - 0 (router)
     - 
   * - ``l3_lane_hold``
     - ``25240c4``, run ``l3_setup_45``
     - derivative routed, sign-off timing and power only
     - 68,202 synthesized
     - +49.6
     - 0
     - +5.3
     - none
     - 0 (router)
     - 
   * - ``release_1_3``
     - ``95014cb``, ``render_engine``
     - clean checkout to GDS, views and full sign-off with ``--record``,
       ``SIGNOFF PASS``; DEF equal to release 1.2's
     - 51,718 placed
     - +56.1
     - 0
     - +4.4
     - none
     - 0
     - 57.3%
   * - ``release_1_3``
     - ``95014cb``, ``render_engine_l3``
     - clean checkout to GDS, views and full sign-off with ``--record``,
       ``SIGNOFF PASS``
     - 73,609 placed
     - +49.6
     - 0
     - +5.3
     - none
     - 0
     - 57.8%
   * - ``release_1_4``
     - ``a8fe300``, ``render_engine_spares``
     - clean checkout, DEF equal to release 1.3's, spare ECO (record
       ``spare_eco``), views and full sign-off with ``--record``,
       ``SIGNOFF PASS``
     - 52,579 placed, 861 of them spares
     - +56.1
     - 0
     - +4.4
     - none
     - 0
     - 57.6%
   * - ``release_1_4``
     - ``a8fe300``, ``render_engine_l3_spares``
     - clean checkout, DEF equal to release 1.3's, spare ECO (record
       ``spare_eco``), views and full sign-off with ``--record``,
       ``SIGNOFF PASS``
     - 74,743 placed, 1,134 of them spares
     - +49.6
     - 0
     - +5.4
     - none
     - 0
     - 58.1%
   * - ``id_eco``
     - work tree of ``12ad15b``, ``render_engine``
     - ID register ECO on the spare ECO's layout, routed, flow's extraction
     - 52,579 placed, 14 spares rewired
     - 0 (ID paths +1,376.8)
     - 0
     - +5.1 (ID paths +49.9)
     - none
     - 0 (router)
     - 57.6%
   * - ``id_eco``
     - work tree of ``12ad15b``, ``render_engine_l3``
     - ID register ECO on the spare ECO's layout, routed, flow's extraction
     - 74,743 placed, 16 spares rewired
     - 0 (ID paths +1,354.1)
     - 0
     - +7.2 (ID paths +57.9)
     - none
     - 0 (router)
     - 58.1%
   * - ``release_1_5``
     - ``12ad15b``, ``render_engine_id``
     - clean checkout, DEFs equal to releases 1.3 and 1.4, ID ECO (record
       ``id_eco``), views and full sign-off with ``--record``,
       ``SIGNOFF PASS``
     - 52,579 placed, 14 spares rewired
     - +56.1
     - 0
     - +4.4
     - none
     - 0
     - 57.6%
   * - ``release_1_5``
     - ``12ad15b``, ``render_engine_l3_id``
     - clean checkout, DEFs equal to releases 1.3 and 1.4, ID ECO (record
       ``id_eco``), views and full sign-off with ``--record``,
       ``SIGNOFF PASS``
     - 74,743 placed, 16 spares rewired
     - +49.6
     - 0
     - +5.4
     - none
     - 0
     - 58.1%
   * - ``id_budget_1_5``
     - ``bc82b50`` on release 1.5's layouts, ``render_engine``
     - ID register budget on paper with the four revision AO22s, fails on
       their cover by the spares within reach (1.4 times)
     - 14 spare gates of the change
     - (new paths +1,315.6)
     - 
     - (bound +6.5)
     - 
     - 
     - 
   * - ``id_budget_1_5``
     - ``bc82b50`` on release 1.5's layouts, ``render_engine_l3``
     - ID register budget on paper with the four revision AO22s, fails on
       their cover by the spares within reach (1.6 times)
     - 16 spare gates of the change
     - (new paths +1,346.9)
     - 
     - (bound +18.2)
     - 
     - 
     - 
   * - ``id_budget_forms``
     - ``d10ef71`` on release 1.5's layouts, ``render_engine``
     - ID register budget on paper with equivalent forms, passes: AO22 cover
       1.4 times direct and 2.8 times with an AOI22 and an inverter
     - 14 spare gates of the change
     - (new paths +1,298.3)
     - 
     - (bound +6.5)
     - 
     - 
     - 
   * - ``id_budget_forms``
     - ``d10ef71`` on release 1.5's layouts, ``render_engine_l3``
     - ID register budget on paper with equivalent forms, passes: AO22 cover
       1.6 times direct and 3.2 times with an AOI22 and an inverter
     - 16 spare gates of the change
     - (new paths +1,335.5)
     - 
     - (bound +17.7)
     - 
     - 
     - 
   * - ``grade_revision_step``
     - hand-off before ``7016a0b``, ``render_engine_1100``
     - metal revision step of bit 0 on the netlist, refused: the placement
       repair had merged ``u_low_1`` to ``u_low_3`` into ``u_low_0``
     - 53,529 placed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``grade_revision_step``
     - ``3b48095``, ``render_engine_1100``
     - rebuilt to the spare layout with the ties kept, step of bit 0 (one pin
       moved), ID read at gate level 0x0001_1612 on the copy and 0x0001_1602
       on the netlist, the copy fails with revision 0 expected, as it must
     - 53,734 placed
     - 0
     - 0
     - +5.1
     - 
     - 0 (router)
     - 58%
   * - ``grade_paths``
     - ``1cd564d``, release 1.5's two-lane layout at 0.909 ns
     - sign-off's SS extraction of release 1.5, timed at the grade's clock:
       157 failing ``clk`` endpoints in the multipliers, accumulator and
       butterflies
     - 52,579
     - -34.9
     - 
     - 
     - 
     - 
     - 57%
   * - ``grade_first_layout``
     - ``1cd564d``, ``render_engine_1100``
     - routed, spares; sign-off timing +59.6 setup at SS, +2.5 hold at FF;
       628 hold cells
     - 53,867
     - 0
     - 0
     - +5.2
     - one edge, then none
     - 0 (router)
     - 58%
   * - ``grade_tree``
     - ``a04a331``, ``render_engine_1100``
     - routed, spares; skew bound 15 ps, SRAM gates 40 ps ahead; sign-off
       +54.7 and +3.7; 427 hold cells
     - 53,521
     - 0
     - 0
     - +5.1
     - one edge, then none
     - 0 (router)
     - 58%
   * - ``grade_tree_skew30``
     - ``a04a331`` with a 30 ps skew bound, ``render_engine_1100``
     - routed; 639 hold cells
     - 
     - 0
     - 0
     - +5.1
     - 
     - 
     - 
   * - ``grade_beat_gate``
     - ``11f8d19``, ``render_engine_1100``
     - routed, spares; beat gate 22 ps ahead; sign-off +46.3 and +4.1;
       372 hold cells
     - 53,413
     - 0
     - 0
     - +5.1
     - one edge, then none
     - 0 (router)
     - 58%
   * - ``grade_ties``
     - ``0bd13fd``, ``render_engine_1100``
     - routed, spares; revision ties kept and placed by the register
       interface; sign-off +64.3 and +4.2; 355 hold cells
     - 53,651
     - 0
     - 0
     - +5.1
     - one edge, then none
     - 0 (router)
     - 58%
   * - ``release_1_6``
     - ``64a0960`` (views scripts to ``38f9a1b``), ``render_engine_1100``
     - whole sign-off from a clean checkout, ``SIGNOFF PASS`` with the
       project's checks; setup +64.3 at SS, hold +4.2 at FF, 269.6 nJ a tile;
       355 hold cells
     - 53,651
     - 0
     - 0
     - +4.2
     - 
     - 0, clean, 0
     - 58.4%
   * - ``compact_trial``
     - ``193aeb3``, release 1.5's netlist in the compact core
     - global route; 16.0 / 41.0 / 27.2 um channels, tightest 104%; at 14.0 um
       west, tightest 115%
     - 
     - +40.7
     - 0
     - +3.5
     - 1,763 on the first routes, then none
     - 
     - 62.6% at the start, 70%
   * - ``compact_first_layout``
     - ``1625027``, ``render_engine_compact``, 20 ps skew bound
     - routed, spares; sign-off 24.89 mW, hold +3.7; 164 hold cells
     - 52,035
     - +55.7
     - 0
     - +3.7
     - 2,905 on the first routes, then none
     - 0 (router)
     - 69.5%
   * - ``compact_first_layout``
     - ``aa1ec88``, ``render_engine_compact``
     - routed, spares; BUFx4f and BUFx8 tree; sign-off 23.79 mW, setup +64.3,
       hold +4.2; 362 hold cells
     - 52,494
     - +64.3
     - 0
     - +4.2
     - 2,673 on the first routes, then none
     - 0 (router)
     - 69.6%
   * - ``release_1_7``
     - ``8dbeee8``, ``render_engine_compact``
     - whole sign-off from a clean checkout, ``SIGNOFF OPEN`` on power alone
       (23.79 mW against 23.72 mW), the project's checks passing; setup +64.3
       at SS, hold +4.2 at FF; 362 hold cells
     - 52,494
     - +64.3
     - 0
     - +4.2
     - 
     - 0, clean, 0
     - 69.6%
   * - ``release_1_8``
     - ``403faa1``, ``render_engine``
     - whole sign-off from a clean checkout of the repaired RTL, ``SIGNOFF
       OPEN`` on power (24.08 mW against 23.72 mW) and the tile fill; setup
       +49.1 at SS, hold +4.5 at FF; 461 hold cells
     - 52,830
     - +49.1
     - 0
     - +4.5
     - 
     - 0, clean, 0
     - 57.8%
   * - ``release_1_8``
     - ``403faa1``, ``render_engine_l3``
     - whole sign-off from a clean checkout of the repaired RTL, ``SIGNOFF
       OPEN`` on the tile fill alone, after the first at ``816ed57`` failed on
       the port buffer of ``image_out_ready``; setup +48.7 at SS, hold +6.0 at
       FF; 571 hold cells
     - 75,072
     - +48.7
     - 0
     - +6.0
     - 
     - 0, clean, 0
     - 58.2%
   * - ``release_1_8``
     - ``816ed57``, ``render_engine_1100``
     - whole sign-off from a clean checkout of the repaired RTL, ``SIGNOFF
       OPEN`` on the tile fill alone; setup +45.3 at SS, hold +4.1 at FF; 342
       hold cells
     - 55,270
     - +45.3
     - 0
     - +4.1
     - 
     - 0, clean, 0
     - 58.6%
   * - ``release_1_8``
     - ``403faa1``, ``render_engine_compact``
     - whole sign-off from a clean checkout of the repaired RTL, ``SIGNOFF
       OPEN`` on power (23.86 mW), hold (+2.9 ps against the +4 ps goal) and
       the tile fill; setup +49.4 at SS; 1,007 hold cells
     - 53,295
     - +49.4
     - 0
     - +2.9
     - 
     - 0, clean, 0
     - 69.8%
