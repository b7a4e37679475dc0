Clock gates of release 1.1
==========================

Release 1.1 (record ``release_1_1``, commit ``c6c28df``) held 1,329 hold
buffers against 284 in release 1.0, and its worst setup slack at SS fell to
+21.9 ps. Both were read again on its routed layout, rebuilt from that commit
(final DEF equal byte for byte to the release run's), with sign-off's
extraction of each corner and one corner loaded a session, as sign-off times
it:

.. code-block:: sh

   make build/flow/final_clock_gates_FF.txt build/flow/final_clock_gates_SS.txt \
       build/flow/final_setup_paths.txt REPORT_SPEF_DIR=RELEASE/build/signoff/render_engine/parasitics

Write gates of the SRAM wrappers
--------------------------------

Each wrapper's write-data registers hang below a clock gate of their own
(Design review, P2). The report gives, for each gate, its place, the clock
cell that drives it, its branch, and the clock's arrival at the gate, at its
registers (late arrival, as hold takes the capture clock) and at the
registers that feed them (early arrival):

.. list-table::
   :header-rows: 1

   * - wrapper
     - gate, place (um)
     - driven by
     - branch below the gate
     - FF: gate, registers, sources (ps)
     - SS: gate, registers, sources (ps)
   * - lane 0 corner turn
     - ICGx8DC SL, 136.9 158.2
     - leaf buffer BUFx12f, 9 um away
     - 1 level, 257 um
     - 112, 166 to 170, 139 to 146
     - 182, 275 to 281, 230 to 240
   * - lane 0 kernel bank
     - ICGx8DC SL, 42.8 114.5
     - leaf buffer BUFx4f, 1 um away
     - 1 level, 332 um
     - 121, 178 to 184, 134 to 139
     - 190, 290 to 296, 222 to 227
   * - lane 1 corner turn
     - ICGx8DC SL, 111.7 55.9
     - leaf buffer BUFx12f, 25 um away
     - 1 level, 174 um
     - 106, 157 to 162, 131 to 138
     - 168, 259 to 264, 218 to 229
   * - lane 1 kernel bank
     - ICGx6p67DC, 42.8 59.7
     - leaf buffer BUFx12f, 1 um away
     - 1 level, 251 um
     - 102, 155 to 161, 137 to 141
     - 166, 267 to 274, 223 to 228
   * - detect and accumulate
     - ICGx8DC, 161.5 112.1
     - leaf buffer BUFx12f, 14 um away
     - 1 level, 128 um
     - 114, 167 to 170, 127 to 141
     - 183, 280 to 282, 206 to 227
   * - mask spectrum
     - ICGx6p67DC SL, 28.1 109.1
     - leaf buffer BUFx12f, 22 um away
     - 1 level, 132 um
     - 124, 178 to 179, 135 to 137
     - 193, 286 to 288, 224 to 226
   * - tile buffer, ping 0
     - ICGx8DC, 23.7 54.0
     - leaf buffer BUFx12f, 6 um away
     - 1 level, 112 um
     - 110, 161 to 163, 137 to 140
     - 176, 270 to 272, 227 to 230
   * - tile buffer, ping 1
     - ICGx8DC SL, 17.1 36.2
     - leaf buffer BUFx12f, 7 um away
     - none, 26 um
     - 124, 162 to 163, 137 to 140
     - 200, 266 to 267, 227 to 230

Every gate sits beside its registers and hangs on a leaf buffer of the tree,
five or six clock cells below the clock pin, like a register. The tree builder clocks
the gate's pin 15 to 40 ps ahead of the registers around it, but the gate and
the buffer level below it, driving 128 registers along the macro's pin edge
over up to 330 um of wire, take 50 to 60 ps at FF. The write-data registers
therefore clock 20 to 45 ps after the registers that form their words, a gap
that grows with the corner (45 to 70 ps at SS). Their data comes straight
from those registers, so hold at FF took one to three buffers on every bit:
784 of the 1,329 buffers sat on those paths (record ``hold_buffers``), 333 of
them in front of the mask spectrum's write data.

The same holds in general. At FF, the registers behind each of the 324
clock gates clock on average from 8 ps before to 17 ps after the median of
the ungated registers, the write gates among the latest. Wide words passed
straight from one gated branch to another, such as the corner turn's read
data into its transposes (198 buffers), miss hold wherever their two branches
fall 10 to 20 ps apart.

Worst setup endpoints
---------------------

The 20 worst setup endpoints of ``clk`` at SS, one path each (launch: late
arrival of the clock at the launching register; capture: early arrival at the
capturing one; data: from the launching clock pin to the data pin):

.. list-table::
   :header-rows: 1

   * - slack
     - launch
     - capture
     - data
     - from, behind gate
     - to, behind gate
   * - 21.8
     - 276.1
     - 232.3
     - 906.7
     - lane 0 FFT stage 3 output, stage gate
     - lane 0 FFT stage 4 output, stage gate
   * - 25.5, 29.8, 31.6, 33.9
     - 270.5
     - 227.5
     - 903 to 910
     - lane 1 kernel multiplier operand, operand gate
     - lane 1 product registers, stage 0 gate
   * - 31.1, 31.2, 38.0
     - 279.5
     - 232
     - 895 to 902
     - lane 0 twiddle B coefficient, no gate
     - lane 0 twiddle B product registers, stage 0 gate
   * - 33.0, 36.3
     - 275.8
     - 234
     - 899 to 904
     - lane 0 twiddle A coefficient, no gate
     - lane 0 twiddle A product registers, stage 0 gate
   * - 33.3, 37.1
     - 255.5
     - 215
     - 887 to 896
     - lane 1 FFT stage 2 output, stage gate
     - lane 1 twiddle A product registers, stage 0 gate
   * - 34.0
     - 275.6
     - 232.8
     - 902.8
     - lane 0 FFT stage 4 output, stage gate
     - lane 0 twiddle B product registers, stage 0 gate
   * - 34.1
     - 258.6
     - 210.9
     - 892.0
     - detect, field register, stage 1 gate
     - detect, square register, stage 2 gate
   * - 37.6
     - 264.6
     - 213.3
     - 870.6
     - lane 1 FFT stage 2 count, no gate
     - lane 1 FFT stage 2 output, stage gate
   * - 37.6
     - 263.4
     - 215.7
     - 878.7
     - lane 1 twiddle A coefficient, no gate
     - lane 1 twiddle A product registers, stage 0 gate
   * - 39.8, 40.3
     - 271
     - 227
     - 892
     - kernel multiplier operands (lanes 0 and 1), operand gate
     - product registers, stage 0 gate
   * - 41.5
     - 250.6
     - 217.6
     - 902.5
     - lane 1 FFT stage 4 output, stage gate
     - lane 1 twiddle B product registers, stage 0 gate
   * - 41.5
     - 282.6
     - 223.4
     - 854.5
     - detect, eigenvalue, no gate
     - detect, pair product, stage 4 gate

Sixteen of the 20 end at the product registers of a complex multiplier (the
FFT's twiddle multipliers and the kernel multiplier), which the third power
change put behind a clock gate for each stage; the others are a butterfly
and the detect pipeline, also between gated branches. Each data path is a
full 14x14 multiply or a butterfly, 29 to 38 cells of which five to seven are
buffers, and 855 to 910 ps long. On every path the capture clock comes 33 to
59 ps before the launch clock. On the worst path 25 ps of the 44 ps are the
5% derates on the two clock paths, which part below a level-2 buffer and
run through two different gates, and reconvergence gives 16.7 ps of them back.
The other 19 ps are the tree's own skew between the two gated branches.

The record ``power_recovery`` said that the changes did not touch these paths
and that the fall was the spread of placement. The paths show otherwise:
the worst endpoints are registers that the power changes put behind gates,
and the slack fell by the clock skew between gated branches that those gates
brought, so the sentence there is corrected.
