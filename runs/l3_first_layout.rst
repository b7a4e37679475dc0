First layouts of the three-lane derivative
==========================================

The derivative ``render_engine_l3`` was synthesized, floorplanned and taken to
GDS with the two-lane block's flow settings (commit ``3425018``). The flow ran
clean: global routing ended with 10 tracks of overflow before repair and none
after, the router left no violations, and the ECO met setup with its 30 ps
margin. Sign-off's timing (``--only slack,electrical``) read setup at SS as
+45.2 ps and hold at FF as +3.5 ps. The layout held 1,190 hold cells against
the derivative's limit of 600::

    class             buffers  endpoints
    SRAM input            839        805
    other register         79         60
    port                  156         75
    scan shift            116         81
    total                1190       1021

Cause
-----

The flow moves each SRAM's clock gate two buffer levels up the tree, so that
the macro clocks ahead of the wrapper's write-data registers and meets its
50 ps of hold with wire. On the derivative's larger tree the upper levels run
on longer wires, and two levels gave much less lead. The late arrival at the
write-data registers minus the late arrival at the macro's clock pin, at FF
on the flow's extraction (``flow/level_render_engine_l3.tcl``, first run):

.. list-table::
   :header-rows: 1

   * - macro
     - two lanes, release 1.2 (ps)
     - three lanes, first layout (ps)
   * - tile buffers
     - 36.9, 43.6
     - 23.3, 14.8
   * - mask spectrum
     - 43.4
     - 24.1
   * - kernel banks
     - 43.1, 53.6
     - 19.5, 21.5, 18.5
   * - corner turns
     - 41.8, 54.4
     - 26.8, 20.4, 23.5
   * - accumulator
     - 50.3
     - 17.1

Runs
----

Every run below rebuilt the derivative from its placement with one change to
the clock tree stage. Hold cells are counted in the final DEF, and power is
sign-off's over the steady window where it was run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock buffers
     - hold cells
     - setup, SS (ps)
     - power (mW)
   * - ``l3_base``
     - two-lane settings
     - 1,157
     - 1,190
     - +45.2 (sign-off)
     - 
   * - ``l3_sram_3``
     - SRAM gates three levels up
     - 1,157
     - 714
     - 
     - 32.58
   * - ``l3_late_gates``
     - also the write, skid buffer, queue and input gates one level up, SRAM
       gates four up
     - 
     - 1,716
     - -9.2 (flow)
     - 
   * - ``l3_useful_skew``
     - ``l3_sram_3`` with a useful-skew allowance of 20 ps
     - 1,157
     - 714
     - 
     - 
   * - ``l3_skew_20``
     - ``l3_sram_3`` with a skew bound of 20 ps
     - 1,401
     - 577
     - +42.5 (sign-off)
     - 

With the SRAM gates three levels up, 66 hold cells stayed at macro inputs and
the rest moved to wide words passed from ungated leaves into gated branches:
the corner turns' and the accumulator's write data (98 and 51 cells), the
skid buffer's entries (60), the transposes (90) and the lanes' input
registers (57). Moving the gates of those branches up took the lead from the
macros again, which then missed hold on their read data (303 cells on
``rd_out`` to the read-data registers), and the tree builder's useful-skew
allowance gave the same tree and the same 714 hold cells. The bound of 20 ps balanced the
gated branches closer and kept the SRAM lead, for 244 more clock buffers.

On ``l3_skew_20`` sign-off read hold at FF as +3.7 ps, on a kernel bank's
read-merge-write path (``read_data[110]`` to ``write_data_q[110]``), where
the flow's extraction read +5.2 ps. A pad of 6 ps on every end met it but
took 604 hold cells, so the derivative's ECO gave the kernel banks' write-data
registers 2 ps more hold uncertainty instead (579 hold cells). The lane hold
and the margins that followed are in record ``l3_lane_hold``, and the release
run's figures in record ``release_1_3``.
