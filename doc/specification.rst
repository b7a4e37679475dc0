Render engine specification
===========================

The render engine computes the reference aerial image of a mask tile for the
reticle inspection processor. It is a flat ASAP7 hard macro, ``render_engine``,
clocked at 1.0 GHz. For each 32x32 mask tile (8-bit coverage, a 4-pixel halo on
every side) it takes the two-dimensional transform once, multiplies the
spectrum by eight band-limited kernel spectra, inverse transforms each product,
squares it, weights it by the kernel's eigenvalue and sums the eight
intensities. The 24x24 core of the sum leaves as 16-bit intensity. This is the
sum-of-coherent-systems form of partially coherent imaging.

The processor carries 32 engines, each serving a 50 Mpixel/s share of the
scanner stream. A 24x24 tile is therefore due every 576 pixels / 50 Mpixel/s =
11.52 us, which is 11,520 cycles of the 1.0 GHz core clock.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written against. The ports and registers,
and what is seen at them, are in the Interface document. Where the two
documents overlap, the Interface document is the one that verification reads.

Data flow
---------

Every two-dimensional transform is two passes through a 32-point FFT, one along
each axis, with a corner turn between them. Each pass carries 32 transforms of
32 points. The FFT takes four transforms interleaved, so a pass is eight
*groups* of 128 samples, and in each group the sample of transform ``t`` at
point index ``n`` is the ``4n + t``-th sample. Every 128-bit memory word holds
exactly one such set of four samples that share one index.

The passes alternate their order so that no transform needs an extra corner
turn, as in the hybrid filtering order of Kim, Na and Kyung, *A Low-Power
Deblocking Filter Architecture for H.264 Advanced Video Coding*, Section III,
which also uses 4x4 register transposes to turn row-aligned data into columns.

.. list-table::
   :header-rows: 1

   * - step
     - pass 1
     - pass 2
     - result
   * - forward, lane 0
     - rows ``y``, from the tile buffer
     - columns ``u``
     - the 256 in-band bins, into the mask spectrum
   * - inverse, every lane, once per kernel
     - columns ``u``, from mask spectrum times kernel
     - rows ``y``
     - intensity, into the accumulator

The FFT gives its outputs in bit-reversed index order. The corner turn
writes each output word (four transforms at one index) as it emerges. Pass 2
group ``m`` takes the transforms ``4m`` to ``4m+3`` of the other axis, so it
reads, for each pass-1 group ``g``, the four words of indices ``4m`` to
``4m+3`` and turns them through a 4x4 register transpose on the read side.
Pass 2 can start its first group once index 3 of the last pass-1 group has
been written.

Kernels are assigned round-robin. In inverse round ``r`` (0 to 3 at two
lanes), lane ``L`` renders kernel ``k = r x LANES + L``. A lane with no kernel
left (kernel 8 at three lanes) is fed zeros and contributes zero. All lanes
run in lockstep, so one mask-spectrum read feeds every lane's kernel
multiplier. Only lane 0 is fed samples during the forward round, and the
other lanes' outputs are not used then.

The tile's output drains from the accumulator while lane 0 runs the next
tile's forward round. The drain must finish reading before the next tile's
first inverse round writes the accumulator.

Band and bin numbering
~~~~~~~~~~~~~~~~~~~~~~

The band is the 16x16 square of spatial frequencies -8 to 7 on both axes, DFT
indices 0 to 7 and 24 to 31. Bin number ``b`` is ``{v[3:0], u[3:0]}``, where
``u`` and ``v`` are the 5-bit DFT indices along ``x`` and ``y`` and ``[3:0]``
takes their low four bits (so index 24 is bin coordinate 8, frequency -8).
Products outside the band are zero and need no memory read.

Arithmetic
----------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample (real and imaginary part)
     - 14-bit two's complement, -8192 to 8191
   * - pixel into the FFT
     - real part ``coverage << 5`` (0 to 8160), imaginary part 0
   * - twiddle, kernel value
     - 14-bit two's complement, 12 fractional bits
   * - intensity ``re^2 + im^2``
     - 28-bit unsigned (``2^27`` at ``re = im = -8192``)
   * - eigenvalue
     - 16-bit unsigned fraction (value / 65536)
   * - weighted term
     - 28-bit unsigned
   * - sum
     - 32-bit unsigned, saturating
   * - output pixel
     - 16-bit unsigned

Rounding
~~~~~~~~

``rne(x, s)`` is ``x / 2^s`` rounded to the nearest integer, ties to the even
integer. ``sat14(x)`` clamps ``x`` to -8192 to 8191.

- Butterfly, per part: ``sum = sat14(rne(a + b, 1))``, ``diff = sat14(rne(a - b, 1))``.
- Complex product ``z = a * w`` with ``w`` at 12 fractional bits:
  ``z.re = sat14(rne(a.re*w.re - a.im*w.im, 12))``,
  ``z.im = sat14(rne(a.re*w.im + a.im*w.re, 12))``. Each sum is rounded once.
- Rotation by ``-j``: ``(re, im) -> (im, sat14(-re))``. Rotation by ``+j``:
  ``(re, im) -> (sat14(-im), re)``.
- Weighted term: ``rne(I * lambda, 16)``.
- Sum: ``min(2^32 - 1, S + term)``.
- Output: ``min(65535, (S + 2^(s-1)) >> s)`` for ``s = OUTPUT_SHIFT`` of 1 to
  31, and ``min(65535, S)`` for 0. The addition is done without overflow.

Twiddles
~~~~~~~~

``W32(m) = (round(4096 cos(2 pi m / 32)), round(-4096 sin(2 pi m / 32)))``,
rounded to the nearest integer (no ties occur). ``W8(m) = W32(4m)``. The
inverse transform uses the conjugates, ``(w.re, -w.im)``, and ``+j`` where the
forward uses ``-j``.

The 32-point FFT
~~~~~~~~~~~~~~~~

The FFT is radix-2^2 decimation in frequency, natural order in and bit-reversed
order out. It is defined on an array ``x[0..31]`` as five butterfly stages and
two twiddle steps. ``p`` is an array position, and bit 4 is its most
significant bit.

1. Stage 1, span 16: for ``p`` in 0 to 15, ``(x[p], x[p+16]) <- (sum, diff)`` of ``(x[p], x[p+16])``.
2. Stage 2, span 8: for each ``p`` with ``p[3] = 0``, rotate ``x[p+8]`` by ``-j`` if ``p[4] = 1``, then
   ``(x[p], x[p+8]) <- (sum, diff)``.
3. Twiddle A: ``x[p] <- x[p] * W32(n3 * (k1 + 2 k2))`` with ``k1 = p[4]``, ``k2 = p[3]``, ``n3 = p[2:0]``.
4. Stage 3, span 4: for each ``p`` with ``p[2] = 0``, ``(x[p], x[p+4]) <- (sum, diff)``.
5. Stage 4, span 2: for each ``p`` with ``p[1] = 0``, rotate ``x[p+2]`` by ``-j`` if ``p[2] = 1``, then
   ``(x[p], x[p+2]) <- (sum, diff)``.
6. Twiddle B: ``x[p] <- x[p] * W8(m3 * (l1 + 2 l2))`` with ``l1 = p[2]``, ``l2 = p[1]``, ``m3 = p[0]``.
7. Stage 5, span 1: for each even ``p``, ``(x[p], x[p+1]) <- (sum, diff)``.

Position ``p`` then holds DFT index ``bitrev5(p)``. Every twiddle step goes
through the complex product, including the factors ``(4096, 0)`` and
``(0, -4096)``, which are exact apart from saturation. The inverse is the same
with conjugate twiddles and ``+j``. Each stage halves, so one pass divides by
32 and a two-dimensional transform by 1,024, on top of the rounding.

Render
~~~~~~

For a tile ``x[y][x]`` (coverage ``c``, sample ``c << 5``):

1. ``A[y][u] = FFT over x`` of each row ``y`` (forward pass 1).
2. ``M[v][u] = FFT over y`` of each column ``u`` of ``A`` (forward pass 2).
   Only the 256 in-band bins are kept.
3. For each kernel ``k``: ``P[v][u] = M[v][u] * K_k[b]`` in the band, 0
   outside it.
4. ``B[y][u] = inverse FFT over v`` of each column ``u`` of ``P`` (inverse
   pass 1).
5. ``E[y][x] = inverse FFT over u`` of each row ``y`` of ``B`` (inverse pass 2).
6. ``I = E.re^2 + E.im^2``, ``S += rne(I * lambda_k, 16)``, saturating.
7. The output is pixel ``(y, x)`` for ``y`` and ``x`` from 4 to 27.

Range and precision
~~~~~~~~~~~~~~~~~~~

Because every stage halves, an open-field tile (coverage 255) rendered with a
unit DC kernel (``K[0] = (4096, 0)``, all other bins zero) gives
``8160 / 1024 = 7.97``, which rounds to a field of 8 and an intensity of 64 for
that kernel. The field therefore carries about four bits of magnitude, and the
rendered image has a relative error of several percent against floating point
at edges. The reference model reports this error for open-field, edge and
line-space tiles, and the README gives the figures. The halving is the
arithmetic that this specification requires, and it is kept. Kernels are
scaled so that the sum of the eigenvalue-weighted DC gains is one, and
``OUTPUT_SHIFT`` is normally 0 at this scale.

Memories
--------

Macros are ``fakeram7_256x32`` and ``fakeram_256x128`` from the kit, each
behind a wrapper (``sram_256x32``, ``sram_256x128``) that holds an input
register, the macro, a read-data register and three clock gates. The write
data is clocked in only for a write, and the read-data register only on the
first running edge after a read, since the macro reads its write data only
when it writes and changes its output only on a read. A sample slot in a
128-bit word is 32 bits wide: real part in bits 13:0, imaginary part in bits
29:16, bits 15:14 and 31:30 zero. Slot ``t`` is bits ``32t+31:32t``.

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - address
     - traffic
   * - tile buffer, two (ping-pong)
     - 256x32
     - ``y*8 + x/4``, pixel ``x%4`` in bits ``8(x%4)+7:8(x%4)``
     - one input beat written as two words in two cycles; one read every four
       cycles in forward pass 1
   * - corner turn, one a lane
     - 256x128
     - ``g*32 + k`` for pass-1 group ``g`` and output index ``k``; slot ``t``
     - one write and one read every four cycles
   * - kernel bank, one a lane
     - 256x128
     - ``j*64 + {v[3:0], u[3:2]}`` for the lane's ``j``-th kernel; slot ``u[1:0]``
     - one read every four cycles in inverse pass 1 for in-band words;
       register-interface read or read-merge-write while stopped
   * - mask spectrum
     - 256x128
     - ``{v[3:0], u[3:2]}``, slot ``u[1:0]``; words 64 to 255 unused
     - written by forward pass 2, read in inverse pass 1, one read feeds all lanes
   * - accumulator
     - 256x128
     - ``(y/4)*32 + x``, slot ``y%4``, each slot a 32-bit sum
     - one read and one write every four cycles in inverse pass 2, then 576
       drain reads

Kernel ``k`` lies in lane ``k % LANES`` as that lane's kernel ``k / LANES``.
A kernel takes 64 words, so a bank holds four kernels at two lanes and three at
three lanes.

No 256x128 macro is asked for more than two accesses in any four cycles. A
tile buffer can take a write in every cycle while it fills, and it is read
only once it holds a whole tile.
Where a read and a write stream overlap (corner turn at a pass boundary, mask
spectrum between the forward round and the first inverse round, accumulator
read-modify-write), they use different cycles of the four-cycle slot.

A macro has no write mask. A kernel write from the register interface reads
the word, replaces one slot and writes the word back.

Every macro is modelled by the project's own Verilog (``rtl/fakeram*.v``),
which stores a write exactly; the kit's models OR each write into the old word
and must not be used. The model gives read data one clock edge after the
access, holds it until the next access, and performs no access while
``ce_in`` is low.

Hold
----

``image_out_ready`` is registered at the port. The registered stall
(``image_out_valid`` high and ``image_out_ready`` low in the previous cycle),
copied as fanout needs, stops in the next cycle every pipeline register, FFT
delay line, sequencer counter, SRAM input register and read-data register,
and gates the clock of every macro that these feed, with no further stage. A
held macro therefore performs no access, and its read data stays as it was. The
tile input port, its holding register and the write side of the tile buffer
are not held, since they only fill the idle buffer.

The drain produces at most one beat every four cycles, so at most two beats
are in the skid buffer when the hold takes effect. The skid buffer holds three.

Schedule
--------

A tile takes one forward round and ``ceil(8 / LANES)`` inverse rounds. A round
is pass 1 (1,024 samples, eight contiguous groups), a gap of ``G`` cycles, and
pass 2 (1,024 samples). ``G`` is the cycles from the last pass-1 sample into
the FFT until the corner turn can supply the first pass-2 sample. It is the FFT
latency less the 16 cycles that index 3 of a group leads its end, plus the
corner turn's write, read and transpose latency. The next round's pass 1
follows pass 2 at once.

A tile takes ``(1 + ceil(8/LANES)) x 2,048`` cycles of passes plus under 500
cycles of fill, the gaps ``G`` of its rounds, and its period must not exceed
the 11,520 cycles in which a tile is due. With input always valid and output
always ready, the RTL's ``G`` of 126 gives a sustained tile period of 10,870
cycles at two lanes and 8,696 at three, and the interval between the first
two images of a run is one cycle longer. The fill is therefore 630 cycles at
two lanes and 504 at three, a miss against the 500-cycle bound that the README
lists.

A new tile starts its forward round when the previous tile's last inverse round
has issued its pass 2 and the tile buffer holds the new tile. The drain of a
tile begins when its last accumulator write is done.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contains
   * - tile input buffer
     - ``tile_buffer``
     - tile port, two 256x32 ping-pong macros, pixel transpose
   * - lane (``LANES`` copies)
     - ``lane``
     - ``fft_pipeline``, ``corner_turn`` with its 256x128 and read-side
       transpose, ``kernel_multiplier`` with its four-kernel 256x128 bank
   * - mask spectrum
     - ``mask_spectrum``
     - one 256x128 shared by all lanes
   * - detect and accumulate
     - ``detect_accumulate``
     - squarers, eigenvalue multipliers, lane sum, 256x128 accumulator
   * - output
     - ``output_stage``
     - drain sequence, output shift, three-beat skid buffer, output port
   * - sequencer
     - ``sequencer``
     - tile schedule, hold distribution, clock gate enables, kernel access
   * - register interface
     - ``ahb_registers``
     - AHB-Lite slave on ``hclk``, configuration registers, handshake into the core
   * - wrappers
     - ``sram_256x32``, ``sram_256x128``, ``clock_gate``, ``synchronizer``,
       ``reset_synchronizer``
     - the only modules that name kit cells or macros

``LANES`` is a parameter of ``render_engine``, 2 or 3. It is 2 in the
block itself and 3 in the three-lane derivative. The FFT is a
radix-2^2 single-path delay feedback pipeline with delay lines of 64, 32, 16,
8 and 4 samples in flip-flops. A delay line is a head register and a ring of
the other entries with a write pointer, each entry behind its own clock gate,
so that one entry is written a cycle instead of every entry shifting. The
pointer's one code beyond the last entry, which it never takes, reads the
last entry, so that the read is defined at every code. Its
twiddle multipliers, the kernel multiplier and the eigenvalue multipliers are
pipelined for 1 GHz at the slow corner, each multiplier stage behind a clock
gate. The kernel multiplier clocks a stage only when its input is a valid
bin.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period func / shift
     - uncertainty setup / hold
   * - ``clk``
     - south
     - 1.0 ns / 10 ns
     - 30 ps / 8 ps
   * - ``hclk``
     - south
     - 4.0 ns / 10 ns
     - 120 ps / 8 ps

The clocks are asynchronous. Signals cross between them only through
``synchronizer`` instances (two stages), through data that a synchronized
request or enable qualifies, or through the Gray-coded tile count.

``rst_n`` is asserted asynchronously. On ``clk`` a three-stage
``reset_synchronizer`` catches it and releases it on an edge, and a two-stage
``synchronizer`` behind it gives the core's reset, which every core register
takes synchronously and which changes only on a ``clk`` edge. On ``hclk`` a
two-stage ``reset_synchronizer`` and a ``synchronizer`` give the
``core_reset`` status bit in the same way. ``rst_n`` and the ``clk`` reset
synchronizer's output also force ``tile_in_ready`` and ``image_out_valid`` low at once,
without waiting for an edge, until the core has left reset. ``hresetn`` is
released on an ``hclk`` edge, as AHB requires, and resets the register
interface directly, so an access in the first cycle after it is taken. Every
flip-flop has a synchronous reset or none, apart from the reset synchronizers,
because no ASAP7 scan flop has an asynchronous one.

``rst_n`` has no clock, so its paths are bounded to one core period and
should start at the port at the clock edge (``set_input_delay -clock clk 0``),
with no tree latency at either end. Each reset synchronizer pin then has one
period and each output that ``rst_n`` forces low one period less its output
budget. The 1.0 GHz blocks' constraints count the input from the mean clock
arrival instead, while the bound drops the latency at the capture end alone,
so the reference register's insertion delay comes off every ``rst_n`` path.
On the released layouts that is 284.6 ps at SS and 167.7 ps at FF at two
lanes, and 334.5 and 199.6 ps at three (record ``reset_forms``, on the flow's
extraction): ``rst_n`` to ``image_out_valid`` at SS has +83.6 ps where the
port-edge form gives +368.2 ps at two lanes, and +63.2 against +397.7 ps at
three. The released form is too tight by exactly that delay and leaves no
``rst_n`` path unchecked, because both forms time every end on the late side
and the hold exception removes the early side in both. The speed grade and the
compact block take the port-edge form. The 1.0 GHz blocks keep theirs, because
a constraint change would change their released layouts.

Configuration lives in the ``hclk`` domain and survives a core reset. The
core copies ``OUTPUT_SHIFT`` and the eigenvalues into shadow registers, which
the tiles use, only while it holds no tile. It copies at the first ``clk``
cycle in which it sees enable high (through its synchronizer), holds no tile
and has not copied since it last saw enable low. A tile renders wholly with
the copy made at the last enable rise that the core saw before it took the
tile's first beat, whatever enable, a fabric reset or register writes do while
the tile is held. A copy that falls due while the core holds tiles (enable
seen low and then high again, for example after a fabric reset and a CONTROL
write of 1) waits until those tiles have left, and the core takes no new first
beat until the copy is made. With enable held at 1 nothing waits and the tile
period is unchanged. What each reset does alone is given in the Interface
document.

Modes are ``func`` and ``shift`` (``scan_en`` and ``test_mode`` high). Scan is
full: every flip-flop but the reset synchronizers' is a scan flop, in eight
chains, chains 0 to 6 on ``clk`` and chain 7 on ``hclk``. Clock gates take
``test_mode`` as their test enable.

Floorplan
---------

Data flows west to east. The two tile buffers stand at the west edge beside the
tile input pins, with the mask spectrum between them, so the west edge stacks
42 + 84 + 42 um of macros and the core is at least about 180 um tall. Lane 0
takes the north half and lane 1 the south half, mirrored about the horizontal
centre line. Each lane's kernel bank stands next to its kernel multiplier and
its corner turn next to its FFT. The accumulator stands at the east edge beside
the output pins, with the detect logic west of it. The sequencer and register
interface sit at the south edge centre by the AHB pins. Every macro stands
upright with its pins facing its logic. The outline is a rectangle at 52%
starting utilization and at most 1.5:1. Its size is derived from the first
synthesis in the Implementation document.

Signals route on M2 to M7. A third of the M7 tracks, in evenly spaced stripes
across the block, is kept free by routing obstructions for the processor's tile
distribution buses. M8 and M9 carry only the power mesh, and the block's supply
pins are its M9 straps. Static IR drop stays within 3% per rail, with each
256x128 at 1.5 mW and each 256x32 at 0.5 mW. SLVT cells stay at or under 32%
of all cells.

Both blocks carry spare cells from release 1.4, laid into the routed layout by
an ECO that keeps every signed-off cell, the clock tree, the pins and the
outline. A module of about 20 combinational cells with its own tie-low and
tie-high cells stands near each point of a grid of at most 30 um over the
standard-cell area, with a denser group beside the register interface and
sequencer, about 1.5% of the placed cells in all. Spare inputs are tied and
outputs open, no module stands under or between a macro's pins, and no spare
is a flip-flop, so a fix that needs a new register is not metal-only. The
Implementation document derives the plan.

Release 1.5 makes the first metal-only change on those spares, a read-only ID
register at 0x000C that gives the lane count, the release and a metal
revision (Interface document, ID register). Every cell of the release 1.4
layout keeps its master, place and orientation, fill included. The change
takes 14 spare gates at two lanes and 16 at three from the modules beside the
register interface, and those modules keep enough spares for another change
of about its size. Each metal revision bit is set by one tie connection, so a
later metal fix can count itself in ID without another gate.

1.1 GHz speed grade
-------------------

The speed grade, ``render_engine_1100``, is the two-lane block closed at
1.1 GHz for a processor member whose scanner stream is 1.76 Gpixel/s over 32
engines. Each engine takes a 55 Mpixel/s share, so a tile is due every
576 pixels / 55 Mpixel/s = 10.47 us, which is 11,520 cycles of a 0.909 ns
clock. The tile period in cycles is the two-lane block's, and only the clock is
faster. The grade replaces the 1.0 GHz block in place: its module keeps the name
``render_engine``, and its outline (191.592 x 186.300 um), pins, pin order and
layers, LEF obstructions with the open M7 stripes, and M9 supply straps are the
two-lane block's of release 1.5. Only its Liberty arcs differ, by the amounts
that the Integration notes give. Everything above holds for it, apart from what
this section gives.

Function
~~~~~~~~

The grade has release 1.5's function, the ID register included. ID reads
0x0001_1602, with speed grade 1 in bits 19:16, where the 1.0 GHz blocks read 0
(Interface document, ID register). The four metal revision bits come from
tie-low cells in a wrapper, ``metal_revision``, that synthesis keeps, so that
each bit reaches the read data through a gate and a revision step moves that
gate's one input pin from the bit's tie-low net to the wrapper's tie-high net,
as for the released blocks.

``image_out_data`` leaves from a 64-bit output register with no logic after it.
The register is loaded every cycle with the entry that will be the skid
buffer's head after that cycle's push and pop, so the port shows the same beat
in the same cycle as the 1.0 GHz block. The three-cycle stop after
``image_out_ready`` falls and the three-beat skid buffer are unchanged. No stage
is added inside a lane, so ``G`` stays 126 and the tile period is the
two-lane block's, within the 11,520 cycles that the grade allows.

The grade's RTL is the released RTL with the ID register's patch and the
grade's own patch, applied to copies in the build folder, and one file of its
own, the wrapper. The released files are never edited, and the grade's design
file names the copies that it reads.

Clocks and ports
~~~~~~~~~~~~~~~~

``clk`` is 0.909 ns at SS (0.63 V, 100 C) in ``func``, with the two-lane
block's uncertainty (30 ps setup, 8 ps hold). ``hclk`` stays 4.0 ns, and both
clocks are 10 ns in ``shift``. The port budgets stay in nanoseconds (tile input
400 ps, image output and ready 500 ps, AHB-Lite 1.8 ns), so a tile input path
has 479 ps and an output path 379 ps after uncertainty.

``rst_n`` is bounded to one core period, as in the two-lane block, but its
paths count from the port at the clock edge, with no tree latency at either
end. The two-lane block's constraints start ``rst_n`` at the mean clock arrival
while a bound that ignores latency drops it from the output's required time,
which leaves the path from ``rst_n`` to ``image_out_valid`` one period less
the output budget and the whole insertion delay, 124 ps at 0.909 ns against
409 ps for any other output path.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - bound
   * - setup at SS, ``func``
     - +20 ps, for the gap between the flow's extraction and sign-off's
   * - hold, every corner and mode
     - +4 ps
   * - energy per tile at TT over the steady window
     - 283.3 nJ, 1.10 times the 1.0 GHz block's 257.6 nJ
   * - static IR drop per rail
     - 3%
   * - SLVT share of cells
     - 32%
   * - hold cells
     - 400

Energy per tile is the power over the steady window of the sustained run, with
``clk`` at 0.909 ns and ``hclk`` at its own 4.0 ns, times the longest
interval between two images of that run in cycles and 0.909 ns. The macros
count at 1.65 and 0.55 mW, their specified power taken to 1.1 GHz, so they
take 108.7 nJ a tile as in the 1.0 GHz block, and the logic may take 174.6 nJ
against 148.8 nJ there.

Layout
~~~~~~

The grade is laid out again from its own synthesis, at its own clock, in the
two-lane block's floorplan: the same macro places, regions, stripes, power
mesh, scan chains and clock-tree settings, with the pins placed from the
released DEF. It carries spare cells by the rules of release 1.4, laid by its
own flow. Its timing table of the released layout at 0.909 ns, and what the
grade changed in response, are in the Implementation document.

Three-lane derivative
---------------------

The three-lane derivative, ``render_engine_l3``, is a second hard macro for a
processor that serves the same 1.6 Gpixel/s scanner stream with 25 engines
instead of 32. Each engine then takes a 64 Mpixel/s share, so a tile is due
every 576 pixels / 64 Mpixel/s = 9.0 us, which is 9,000 cycles of the core
clock. Its top module instantiates ``render_engine`` with ``LANES`` = 3 as
``u_render_engine`` and contains nothing else, so every instance name inside
it begins with ``u_render_engine.``. Its ports, pin edges, clocks, resets,
modes, port budgets, register map and arithmetic are those of
``render_engine``, the ID register's lane count aside, and its output is bit-identical to the same reference
model, which does not depend on the lane count. Everything above holds for
it, apart from what this section gives.

Kernels
~~~~~~~

Kernel ``k`` lies in lane ``k % 3`` as that lane's kernel ``k / 3``, so lanes
0 and 1 bank three kernels and lane 2 two:

.. list-table::
   :header-rows: 1

   * - lane
     - bank words 0 to 63
     - words 64 to 127
     - words 128 to 191
   * - 0
     - kernel 0
     - kernel 3
     - kernel 6
   * - 1
     - kernel 1
     - kernel 4
     - kernel 7
   * - 2
     - kernel 2
     - kernel 5
     - none

You load kernels through the same kernel window as at two lanes, and the
engine finds the lane and the words itself. Words 192 to 255 of every bank,
and words 128 to 191 of lane 2's, hold no kernel and are never written, so
their contents are undefined. In the third inverse round (inverse 2 below)
lane 2 has no kernel (``k = 8``). Its eigenvalue is taken as zero, and its
term adds nothing to the sum, whatever the lane outputs and whatever its unused
words hold.

Schedule
~~~~~~~~

A tile takes one forward round and three inverse rounds:

.. list-table::
   :header-rows: 1

   * - round
     - lane 0
     - lane 1
     - lane 2
   * - forward
     - the tile
     - not fed
     - not fed
   * - inverse 0
     - kernel 0
     - kernel 1
     - kernel 2
   * - inverse 1
     - kernel 3
     - kernel 4
     - kernel 5
   * - inverse 2
     - kernel 6
     - kernel 7
     - held

The lanes, the FFT and the corner turn are those of the two-lane block, so a
round takes the same ``2048 + G = 2,174`` cycles. The sustained tile period is
``4 x 2,174 = 8,696`` cycles, and the interval between the first two images
of a run is one cycle longer, as at two lanes (run ``sustained`` of the
derivative's bench). It must not exceed 9,000 cycles, and its fill of ``4G``
misses the 500-cycle bound as at two lanes.

A lane with no work in a round is held, as the stall of the image port holds
it, so that its registers and its macros keep their state and their clocks are
gated. Lanes 1 and 2 are held in the forward round and lane 2 in inverse 2.
The sequencer asserts a lane's hold 255 cycles after the round starts, when the
last round's pass 2 has left the lane's FFT (at most 18 samples to feed and
the FFT's 135 cycles), and releases it in the cycle after the start of the
next round that has a kernel in that lane, before its first mask sample
arrives. A lane that is held or has no kernel in the round gets neither the
mask spectrum nor a pass-2 start. No lane is held while no tile is running, so
the kernel window reaches every bank once the core has stopped. The image
port's stall and the hold are ORed into the same registered stall copy, so the
hold adds no logic stage in front of the lane. The hold changes neither the
output nor the tile period. At two lanes no lane is held.

Energy per tile is the power over the steady window of the sustained run (from
the bench's figure ``steady_from_ns`` to ``steady_to_ns``) times the tile
period, taken as the longest interval between two images of that run. The
derivative's energy per tile must stay within 10% of the two-lane block's,
measured the same way.

Macros
~~~~~~

The derivative holds ten macros: the two 256x32 tile buffers and eight
256x128, which are the mask spectrum, the accumulator, and a corner turn and a
kernel bank for each lane. One mask-spectrum read feeds all three kernel
multipliers. Static IR drop counts 8 x 1.5 + 2 x 0.5 = 13 mW of macros.

Floorplan
~~~~~~~~~

The derivative's outline comes from its own first synthesis (68,254 cells,
21,757 of them registers, 11,622 um2 of cells and 11,938 um2 of macro
outlines) at 52.0% starting utilization. The core is 212.976 x 212.760 um and
the die 221.616 x 217.080 um, an aspect ratio of 1.021. The Implementation
document derives these sizes.

The core is kept near square because lane 2 runs in the band between the north
and south macros. Lane 0's macros stand on the north edge and lane 1's on the
south edge, as at two lanes, which leaves a band of about 44.7 um between
them. A core of the least height that the west stack allows (about 182 um)
would leave about 14 um. The mask spectrum and the accumulator stand on the
horizontal centre line, the mask spectrum with a tile buffer above and below
it on the west edge. Lane 2's kernel bank and corner turn stand on the same
line, east of the mask spectrum and clear in x of the north and south macros.
Its kernel multiplier lies in the band west of its bank, on the spectrum's
broadcast, and its FFT in the band between its two macros.

The reserved M7 stripes have the same width and pitch as at two lanes. The
die holds 18 of them, and they start 4.288 um in from the west edge, so that
neither end leaves more free M7 than the gap between two stripes.

Compact outline
---------------

The compact block, ``render_engine_compact``, is the two-lane 1.0 GHz block
laid out again in less area, for a processor member that packs its 32 engines
closer in the engine row. It has the two-lane block's function, clocks, modes,
port budgets, pin edges and layers, and a die 15% smaller or more at the same
height. Its top module instantiates ``render_engine`` with ``LANES`` = 2 as
``u_render_engine`` and contains nothing else, so the processor's library can
hold it beside the released block, and every instance name inside it begins
with ``u_render_engine.``. Everything above holds for it, apart from what this
section gives.

Function
~~~~~~~~

The block has release 1.5's function, the ID register included. ID reads
0x0010_1702, with outline variant 1 in bits 23:20, where every released block
reads 0, and release 1.7 (Interface document, ID register). The metal revision
bits come from the kept tie cells of the ``metal_revision`` wrapper, as in the
speed grade. The ID value is a local parameter of ``render_engine``, so the
value and the wrapper come from a patch of the compact block's own, applied to
copies of the ID register's patched files. The released files are never
edited, and the compact design file names the copies that it reads. The
output stage is the 1.0 GHz block's, with no output register.

Outline
~~~~~~~

The die keeps the engine row's height, 186.300 um. Its width is set by the
reserved M7 stripes: 13 stripes of 4.096 um every 12.288 um keep exactly a
third of the tracks at a width of 159.744 um, and a 14th would need
163.840 um, over the area goal. The die is 159.732 um wide, 2,958 sites, the
widest on the site grid under 159.744 um. Engines abutted at that width would
step the tile distribution buses' stripes by 12.276 um at each boundary, so
the processor places compact engines at a pitch of 159.744 um, 2,496 M7 tracks,
which leaves 0.012 um between neighbours (Integration notes). That gives 29,758 um², 83.4% of the
two-lane block's 35,693.6 um², and an aspect ratio of 1.166. With the two-lane
block's margins (4.32 um east and west, 2.16 um north and south) the core is
151.092 x 181.980 um, in which the two-lane synthesis starts at 62.6%.

.. list-table::
   :header-rows: 1

   * - item
     - two-lane block
     - compact block
   * - die, um
     - 191.592 x 186.300
     - 159.732 x 186.300
   * - die area, um²
     - 35,693.6
     - 29,758.1
   * - core, um
     - 182.952 x 181.980
     - 151.092 x 181.980
   * - west channel (tile buffers to kernel banks), um
     - 25.5
     - 16.0
   * - middle channel (kernel banks to corner turns), um
     - 55.7
     - 41.0
   * - east channel (corner turns to accumulator), um
     - 34.8
     - 27.2
   * - utilization at the start, ceiling
     - 55%
     - 64%
   * - utilization placed, ceiling
     - 72%
     - under 72%

The macros keep their columns, orientations and y places. Only the channels
between the columns narrow, because the empty rows there are where the
two-lane layout's area went (record ``area_breakdown``). The kernel banks stand
at x = 37.040 um, the corner turns at 94.760 um and the accumulator at
138.692 um, flush with the core's east edge. The west channel is the one that
wires, not cells, fill: both its edges are macro pin faces, the mask
spectrum's read bus facing east and the kernel banks' buses facing west. A
trial at 14.0 um raised the first global route's overflow by 30%, put its
tightest spot (115%) beside the channel and took 187 more hold buffers than
the trial at 16.0 um (record ``compact_trial``). The logic that the narrower
channels cannot hold spreads into the macro columns beside the small tile
buffers and above and below the accumulator. Halos (1.08 um) and the soft 4.32 um strips along each
macro's pin edge stay as in the two-lane block, which the floorplan check
requires. The strips keep the macros' pin faces reachable, and the buffers
that repair and hold padding put on macro inputs may still stand in them.

The floorplan stops above 64% starting utilization, and the floorplan check
holds the placed layout under 72%, the ceiling of every level. The
requirements' 52% starting utilization was derived for the two-lane outline:
the same cells and macros (17,213 um²) need a 33,101 um² core at 52%, a die of
99.5% of the two-lane die, which the compact block's area goal rules out. The
compact block departs from it for that reason, and the README's table of
targets gives both figures. The released
levels keep their 55% start, which was set when the clock tree, repairs and
port buffers added about 7 points and the layouts routed clean up to 61%. The
compact core cannot start there with the same netlist, so its ceiling is
the trial's start plus one point.

Pins
~~~~

Pin names, layers and their order along each edge are release 1.5's. The west
(``tile_in_*``) and east (``image_out_*``) pins keep their y places, so the
processor's stream wiring along the row is unchanged, and the east pins move
with the east edge. The south group (AHB-Lite, clocks, resets, scan, 68.88 um
long) keeps its order and its M5 track pitch, and is centred on the middle
channel at x = 74.244 um (39.804 to 108.684 um). It is longer than the 41.0 um
channel, so its two ends face lane 1's macros, which stand on the core's
south edge. Facing lane 1's kernel bank (37.040 to 53.760 um) are 18 pins:
``scan_en``, ``scan_in[7:0]``, ``hclk``, ``hresetn``, ``clk``, ``rst_n``,
``ahb_sel``, ``ahb_write``, ``ahb_ready``, ``ahb_readyout`` and ``ahb_resp``.
Facing its corner turn (94.760 to 111.480 um) are 17: ``ahb_rdata[7:0]``,
``test_mode`` and ``scan_out[7:0]``. Their wires leave the pin on M5 and
turn onto M4 in the 2.16 um margin between the die's south edge and the
macros, to reach the channel at most 14 um away (``ahb_sel``, ``clk`` and
``rst_n`` do so in the first compact layout). The Integration notes give the pin
table.

Stripes and supply
~~~~~~~~~~~~~~~~~~

The 13 reserved M7 stripes have the two-lane block's width and pitch and start
at x = 0, so the processor's tile distribution buses keep their pitch over the
row. The east end leaves 8.180 um of free M7, less than the 8.192 um between
two stripes. The M8 and M9 mesh keeps its pitch (21.6 um) and widths over the
new width, with seven M9 straps of each rail. The assumed bump map keeps its
50 um pitch and is clipped to the die, which loses the VDD column at 175 um,
and the VSS column at 150 um moves onto the strap at 137.92 um. The straps
nearest the accumulator are then about 20 um from a VDD bump.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - bound
   * - setup at SS, ``func``
     - +40 ps
   * - hold, every corner and mode
     - +4 ps
   * - power over the steady window at TT
     - 23.72 mW
   * - static IR drop per rail
     - 3%, and the block's 1.5% share as a goal, with the worst drop at the
       accumulator reported
   * - SLVT share of cells
     - 32%
   * - hold cells
     - 400
   * - tile period
     - 11,520 cycles
   * - die height, area
     - 186.300 um, 30,340 um² (85% of the two-lane die)

The budgets are the two-lane block's. It had only 0.03 mW of power headroom and
20 hold cells of room in release 1.5, and clock tree settings alone have moved
both, so release 1.2's clock gate placement and skew bound were kept for the
first compact tree and power and hold cells were measured on it before
routing. That tree drew 0.6 mW more than the two-lane tree and took 516 hold
cells by global route, so the compact tree differs from the two-lane block's
in three settings (record ``compact_first_layout``): it is built from BUFx4f
and BUFx8 alone, under the same 30 ps bound, each SRAM's clock gate climbs the
tree until the macro leads its input registers by 40 ps at FF, and the tile
input's beat registers are clocked 12 ps ahead of the tree, the last two as
in the speed grade.

Layout
~~~~~~

The compact block is laid out from its own synthesis in its own build folder,
with the flow of the two-lane block: scan, clock tree, placement, routing, the
scripted ECO repair, spare cells by the rules of release 1.4 with the spare
check, fill and GDS. Its constraints are the two-lane block's with ``rst_n``
counted from the port edge (Clocks, resets and modes). It shares with the
two-lane block the RTL apart from the ID patch, the bench apart from its own
patch, the constraints apart from that ``rst_n`` line, the macro columns and
orientations, the pin order, layers and west and east places, the stripes'
width and pitch, the mesh and the budgets. The die width, the channel widths,
the south pins' x, the control region's place, the number of stripes and
straps, the bump columns, the utilization ceilings, the clock tree's buffers
and gate leads, and the spare grid's pitch (24 um, because at 26 um a logic
cell in the mask spectrum's pin strip stood 30.1 um from a spare module, over
the 30 um reach of release 1.4's rules) differ.
