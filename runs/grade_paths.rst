Speed grade path table (grade_paths)
====================================

Before anything was changed for the 1.1 GHz grade, the two-lane hand-off layout
of release 1.5 (``build/id/final.def``, SHA-256 ``934ab068...``) was timed at
0.909 ns at SS on sign-off's SS extraction of the release 1.5 run, with the
grade's constraints (``make grade-paths`` at commit ``1cd564d``, with
``GRADE_PATHS_LAYOUT`` and ``GRADE_PATHS_SPEF`` pointing at that run's layout
and extraction). ``flow/grade_paths.tcl`` lists every ``clk`` endpoint under
+150 ps with its clock arrivals, data delay and the cells on its path, and
``scripts/grade_paths.py`` groups them by the unit of the endpoint. Depth counts
the cells between the launching register and the endpoint. Skew is the capture
arrival less the launch arrival, with the common path pessimism given back, so a
negative skew takes that much from the slack.

Failing endpoints by group
--------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Failing
     - Below +20
     - Worst slack (ps)
     - Depth
     - Buffers
     - LVT cells
     - Skew (ps)
     - Mean skew, failing (ps)
   * - ports
     - 0
     - 0
     - +20.4
     - 7
     - 2
     - 2
     - port
     - 
   * - complex multipliers
     - 88
     - 142
     - -34.9
     - 27
     - 0
     - 17
     - -15.7
     - -22.7
   * - FFT butterflies
     - 8
     - 67
     - -27.2
     - 22
     - 0
     - 8
     - -20.0
     - -26.7
   * - corner turns and SRAM wrappers
     - 0
     - 0
     - +139.9
     - 12
     - 3
     - 11
     - -40.0
     - 
   * - accumulator
     - 61
     - 84
     - -30.4
     - 29
     - 0
     - 10
     - -33.5
     - -21.0
   * - control
     - 0
     - 0
     - +104.3
     - 19
     - 0
     - 19
     - -27.1
     - 

In all 157 endpoints fail and 293 are below the goal of +20 ps.

The 20 worst endpoints
----------------------

.. code-block:: text

    slack depth buf LVT   skew  group / start -> end
    -34.9    27   0  17  -15.7  complex multipliers / lane[1].u_fft.u_twiddle_a.u_multiplier.product_ir[0]/QN -> lane[1].u_fft.u_twiddle_a.u_multiplier.sum_im[27]/D
    -33.1    29   0   0  -29.7  complex multipliers / lane[0].u_fft.u_stage4.out_re[2]/QN -> lane[0].u_fft.u_twiddle_b.u_multiplier.product_rr[26]/D
    -32.9    29   0   1  -30.1  complex multipliers / lane[0].u_fft.u_twiddle_b.twiddle_im[0]/QN -> lane[0].u_fft.u_twiddle_b.u_multiplier.product_ri[26]/D
    -31.4    28   0   5  -30.1  complex multipliers / lane[0].u_fft.u_twiddle_a.twiddle_im[1]/QN -> lane[0].u_fft.u_twiddle_a.u_multiplier.product_ii[26]/D
    -30.6    29   0   0  -30.4  complex multipliers / lane[0].u_fft.u_stage4.out_re[2]/QN -> lane[0].u_fft.u_twiddle_b.u_multiplier.product_rr[27]/D
    -30.4    29   0  10  -33.5  accumulator / u_detect_accumulate.lane[0].pair_product[1][0]/QN -> u_detect_accumulate.lane[0].nibble_product[0][31]/D
    -30.1    29   1   0  -10.0  complex multipliers / lane[0].u_fft.u_twiddle_b.twiddle_re[1]/QN -> lane[0].u_fft.u_twiddle_b.u_multiplier.product_ir[27]/D
    -29.4    29   0   2  -20.3  accumulator / u_detect_accumulate.lane[0].intensity[1]/QN -> u_detect_accumulate.lane[0].pair_product[0][28]/D
    -28.8    28   0  15  -17.5  complex multipliers / lane[1].u_kernel_multiplier.u_complex_multiplier.product_ri[0]/QN -> lane[1].u_kernel_multiplier.u_complex_multiplier.sum_im[27]/D
    -28.4    29   0   5  -16.1  complex multipliers / lane[0].u_fft.u_stage2.out_re[0]/QN -> lane[0].u_fft.u_twiddle_a.u_multiplier.product_ri[26]/D
    -27.6    29   1   0  -10.0  complex multipliers / lane[0].u_fft.u_twiddle_b.twiddle_re[1]/QN -> lane[0].u_fft.u_twiddle_b.u_multiplier.product_ir[26]/D
    -27.6    27   0   6  -30.1  complex multipliers / lane[0].u_fft.u_twiddle_a.twiddle_im[1]/QN -> lane[0].u_fft.u_twiddle_a.u_multiplier.product_ii[25]/D
    -27.2    22   0   8  -20.0  FFT butterflies / lane[1].u_fft.u_stage3.out_im[0]/QN -> lane[1].u_fft.u_stage4.out_re[13]/D
    -26.8    27   0  16  -16.9  complex multipliers / lane[0].u_fft.u_twiddle_a.u_multiplier.product_ri[0]/QN -> lane[0].u_fft.u_twiddle_a.u_multiplier.sum_im[27]/D
    -26.8    28   0   3  -19.9  accumulator / u_detect_accumulate.lane[0].intensity[1]/QN -> u_detect_accumulate.lane[0].pair_product[3][28]/D
    -26.8    27   0   4  -19.5  accumulator / u_detect_accumulate.lane[1].intensity[1]/QN -> u_detect_accumulate.lane[1].pair_product[2][28]/D
    -26.7    27   0  12  -17.0  accumulator / u_detect_accumulate.lane[0].nibble_product[1][0]/QN -> u_detect_accumulate.lane[0].weighted[43]/D
    -26.5    27   0   1  -20.3  accumulator / u_detect_accumulate.lane[0].intensity[1]/QN -> u_detect_accumulate.lane[0].pair_product[0][27]/D
    -26.5    34   1   0  -29.4  complex multipliers / lane[1].u_fft.u_stage4.out_re[1]/QN -> lane[1].u_fft.u_twiddle_b.u_multiplier.product_ri[26]/D
    -26.3    28   0   1  -20.3  accumulator / u_detect_accumulate.lane[0].intensity[1]/QN -> u_detect_accumulate.lane[0].pair_product[0][29]/D

What the paths show
-------------------

The 157 failing endpoints lie in three groups, and 12 of the 20 worst are the
complex multipliers, 7 the accumulator and 1 an FFT butterfly. The full reports
of the 20 (``worst_paths.txt`` beside the table) show:

- Complex multipliers, product stage (operand register to ``product_*``). About
  28 cells deep, almost all SLVT already (0 to 7 LVT cells), as 7 to 10
  ``FAx1`` and 3 to 7 ``MAJ`` cells of the partial-product tree and an
  ``AOI21``/``OAI21`` carry network. Sizing and Vt have nothing left to give, so the cause
  is synthesis: the adder tree was built for a 1.0 ns clock. The capture
  registers also clock 30 ps before the launch registers, which sit behind the
  FFT stage's clock gate, so the clock tree costs the same again.
- Complex multipliers, sum stage (``product_*`` to ``sum_*``). The worst path,
  -34.9 ps, and the 9th and 14th are ripple chains of 16 ``FAx1`` cells with an
  inverter after each, 18 to 20 of their 30 cells LVT.
  The cause is synthesis (a ripple carry where the clock allowed it at 1.0 GHz)
  and Vt.
- Accumulator (intensity to ``pair_product``, and on to ``nibble_product`` and
  ``weighted``). About 28 cells deep, 12 to 18 of them ``FAx1``, mostly SLVT but
  for two paths with 13 and 15 LVT cells, and 20 to 33 ps of skew against the
  path. The cause is synthesis and the clock tree.
- FFT butterflies. Eight endpoints, all stage 3 into stage 4, 22 cells with 8
  LVT and 20 ps of skew against. The cause is sizing and Vt, and the clock tree.
- Corner turns and SRAM wrappers, and control, have +104 ps and more: nothing
  to do.
- Ports. The worst output is ``image_out_data`` at +20.4 ps: from the skid
  buffer's head pointer through the three-way select of the entries (7 cells).
  The cause is the RTL, and the grade holds the head beat in an output register
  (review G4). With the two-lane block's form of the ``rst_n`` bound, which
  starts the reset at the mean clock arrival, the path from ``rst_n`` to
  ``image_out_valid`` failed by 2.1 ps: its budget there is 909 - 500 - 284.5
  = 124.5 ps, because the bound ignores the latency at the output end alone.
  The grade counts both ends from the port edge (Specification, 1.1 GHz speed
  grade), which gives that path the 409 ps of any output path, and the table
  above is timed with the grade's constraints.

No path is placed badly: none of the failing ones carries more than one
buffer, and no macro or region stands in their way, so the floorplan stays.

What the grade changes
----------------------

.. list-table::
   :header-rows: 1

   * - cause
     - groups
     - change
   * - synthesis
     - complex multipliers, accumulator
     - synthesis at the grade's 0.909 ns clock, at high effort, so that the
       adder trees and carry networks are built for it
   * - sizing and Vt
     - sum stages, butterflies
     - none in the scripts: synthesis and the repairs choose SLVT where the
       grade's clock asks, within the 32% share
   * - clock tree
     - multipliers, accumulator, butterflies
     - the two-lane tree settings; the repairs at the grade's clock take the
       skew into account, and a later run changes the tree only if its paths
       show the skew is still the cause
   * - RTL
     - ports
     - ``image_out_data`` from an output register (G4); no stage inside a lane,
       so ``G`` stays 126
   * - constraints
     - ports
     - the ``rst_n`` bound counted from the port edge at both ends

A trial layout of the ID register's RTL at the grade's constraints, synthesized
at high effort, met every ``clk`` path inside the block at +33 ps after the
repairs at global route, on the flow's extraction, so no RTL change is needed
inside a lane. The grade's own runs are in ``grade_first_layout``.
