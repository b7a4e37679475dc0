Verification
============

The render engine is verified at its ports by one self-checking testbench,
``tb_render_engine`` in ``tb/tb_render_engine.sv``. It plays the three
partners of the block: a rasterizer on the tile input, a comparator on the
image output and an AHB-Lite master on the register interface. Every image
beat is compared with the reference model's expected image, and every port
rule of the Interface document is checked as it happens. The bench never looks
inside the design, so the same runs serve the RTL and the netlists.

Test cases
----------

The bench reads the cases that the reference model writes into
``tests/cases`` (the README there gives the file formats). A run can join
several cases that share one kernel set and configuration, and it sends their
tiles in that order. A case whose files are missing, short or of another
kernel set fails the run at once.

Testbench
---------

The core clock runs at ``+period_ns`` (1.0 ns in every run). The fabric clock
runs at 4.012 core periods, 0.3% slower than four, so that over a run the
crossings see every phase of one clock against the other. The phase of its
first edge depends on the seed.

Outputs are sampled at the rising edge of their clock, and inputs change a
quarter period after it. Note that a task must not write an input at the edge
itself, because Verilator lets the design see such a write at that same edge.
A one-cycle drop of ready written that way reaches the design one edge early,
and the bench then reports a lost beat that the design did not lose.

Every run starts the same way. Both resets are applied, the register reset
values are read, and all 2,048 kernel bins are written in a random order with
random values in the unused bits. The eigenvalues and ``OUTPUT_SHIFT`` are
written and read back, and ``CONTROL.enable`` is set. Because every render
uses kernels loaded in a random order, a read-merge-write that loses a slot
shows in every image.

The bench is made of four processes:

.. list-table::
   :header-rows: 1

   * - process
     - task
   * - stream driver
     - offers the tiles of the run, beat by beat, with optional gaps within a
       tile. It can pause after each tile so that a test chooses when the next
       one arrives. After a core reset it restarts at the next tile boundary.
   * - ready driver
     - holds ``image_out_ready`` high, drops it in a random quarter of the
       cycles, or leaves it to the test.
   * - monitor
     - compares every taken beat with the model and checks the stream rules
       below at every edge.
   * - bus master
     - runs lists of transfers back to back, each address phase in the data
       phase of the one before, and judges each response.

The following checks are made in every run:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - image
     - each taken beat equals the model's beat of the same tile, in the order
       in which the tiles were sent. A mismatch prints the tile, the beat, the
       expected and the received data.
   * - held beat
     - once ``image_out_valid`` is high it stays high, with the same data,
       until the beat is taken
   * - input rate
     - ``tile_in_ready`` is low in the cycle after a transfer
   * - core reset
     - ``tile_in_ready`` and ``image_out_valid`` are low at every edge while
       ``rst_n`` is low, and ``tile_in_ready`` is low at the first two edges
       after it rises
   * - unknown values
     - ``tile_in_ready``, ``image_out_valid``, ``ahb_readyout`` and
       ``ahb_resp`` are never unknown after reset
   * - idle bus
     - with no transfer in its data phase the slave gives ``ahb_readyout`` 1
       and ``ahb_resp`` 0
   * - responses
     - each transfer gets the response of the Interface document. An ERROR
       has exactly its two cycles, register accesses and locally refused
       kernel accesses have no wait state, and read data is compared where it
       is defined. A transfer with no answer after 400 wait states fails.
   * - unexpected beat
     - no beat is offered while no tile is due
   * - completion
     - every tile sent is rendered, and STATUS then shows the expected busy,
       stopped, core_reset and tile count
   * - progress
     - a run in which no beat and no bus transfer completes for 60,000 cycles
       fails, and every run has a watchdog (300 us by default)

Runs
----

The runs are the ``bench`` entries of ``design.json``. Each takes one to three
seconds in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 14 34 36 16

   * - run
     - drives
     - checks
     - review findings
   * - ``sustained``
     - the six tiles of ``random_6`` back to back, ``tile_in_valid`` and
       ``image_out_ready`` always high
     - prints ``FIGURE tile_cycles N``, the longest interval between
       consecutive tile completions, and fails above 11,520. Each tile must
       arrive in exactly 256 cycles.
     - R1, R8
   * - ``random_ready``
     - ``random_2``, ``open_field``, ``edge`` and ``line_space``. Ready is low
       in a random quarter of the cycles, and valid in 24 of 256 cycles
       within a tile.
       Each tile is offered at once, after a random gap, or at a random beat
       of a drain.
     - bit-exact images and the held-beat rule under random holds
     - R2, R3, S1
   * - ``hold_phases``
     - four tiles of ``random_3_defocus``. In two drains, while the next tile
       arrives, ready falls in each of the four cycles before a beat is
       offered and holds that beat for 1 to 5 cycles. Short drops while no
       beat is offered, and holds over the first beat of a drain and over the
       last beat in flight, follow.
     - bit-exact images, held beats. Each sweep must hold beats for the 60
       cycles it plans.
     - R2, R3, S1
   * - ``core_reset``
     - ``random_6``. ``rst_n`` falls with a tile half received and an image
       half out, and a beat is offered from release on. Two more resets fall
       during kernel reads. Eight resets two edges long follow, each dropping
       the tile that has just arrived: four in its forward round, 300 to 396
       cycles after its last beat, 32 cycles apart, and four 16 to 28 cycles
       before its first image beat is due, 4 cycles apart.
     - ready and valid fall in the same time step as ``rst_n``. STATUS shows
       core_reset 1 and tiles 0 with no wait state, and kernel accesses get
       ERROR. The three tiles sent after release render bit-exact with the
       kernels loaded before it, and the tile count restarts at 0. A kernel
       read ends with ERROR when the reset falls as it is taken, and when it
       falls two cycles later. After a short reset in the forward round the
       next tile renders bit-exact, and after one just before the image no
       beat leaves.
     - R4, R6
   * - ``fabric_reset``
     - ``annular``. ``hresetn`` falls with tile 1 half received, then again
       in the wait states of a write to kernel 4 or 5, then once more while
       idle. An access is made in the first cycle after each release.
     - registers return to their reset values, tiles 0 and 1 complete and
       nothing more is taken. Every kernel word reads back intact, the one
       written holding its old or its new value. The first access after each
       release is taken.
     - R5, S3
   * - ``reset_phases``
     - ``random_2``. ``rst_n`` falls and later rises 3 ps before, on and
       3 ps after an ``hclk`` edge, a quarter, half and three quarters of
       the period after it, and 3 ps before, on and after the ``clk`` edge
       nearest the middle of that period. The sweep is made at every
       ``hclk`` edge of a kernel read and a kernel write, from the address
       phase to the response, and about the address and data edges of a
       STATUS read. Each STATUS read follows a rendered tile and falls
       while the next tile arrives.
     - every response, at every ``hclk`` edge, is a one-cycle OKAY or a
       two-cycle ERROR with no unknown value. STATUS shows the state before
       the reset or the reset state, with ``core_reset`` 1 within three
       cycles and 0 within five cycles of release. The stream ports stay
       low through the fifth ``clk`` edge after release. A kernel read
       answered OKAY returns its word, and a kernel write ended by ERROR
       leaves its old or its new word and no other.
     - S4, S5
   * - ``registers``
     - ``edge`` and ``line_space``. Wrong sizes, unaligned and unmapped
       addresses, writes to STATUS, IDLE, BUSY and unselected transfers, and
       register and kernel accesses back to back. Enable then falls right
       after the first beat of a tile, and kernel, eigenvalue and
       ``OUTPUT_SHIFT`` writes follow until the kernel write is taken.
     - the response table, read data, all 2,048 kernel words read back,
       protected writes refused while enabled. No kernel, eigenvalue or shift
       write is taken before the tile has left, and the next tile waits for
       enable.
     - R4, R7, S2
   * - ``enable_stop``
     - ``random_6``. Enable falls with one tile queued and the next half
       received.
     - both tiles complete bit-exact, no further beat is taken in 3,000
       cycles, and STATUS shows busy 0, stopped 1 and the tile count
     -
   * - ``render``
     - ``annular``, or ``shift_saturation`` (OUTPUT_SHIFT 1 with saturated
       pixels and rounding half up)
     - bit-exact images
     -

The short resets of ``core_reset`` look for state that outlives a reset. A
reset of many cycles lets every counter and tag run on to its idle value, so
it hides a register that the reset does not clear. The forward-round points
are 32 cycles apart, so at least one falls in the first half of a 128-sample
FFT group, where a stage that kept its count would start a stray group after
release. The late points are counted back from the first image beat of the
tile before, which comes 11,049 cycles after its last input beat. A tag of the
detect pipeline that kept its value would mark the dropped tile as accumulated
and drain it, but only for a reset that falls 20 to 24 cycles before that
beat, and two of the four points fall in it.

The phases of ``reset_phases`` are placed in ps from the recorded ``hclk``
edge, so an offset of 0 falls in the same time step as the edge. A monitor
separate from the bus master follows the bus from its ports and judges every
edge. STATUS read data is taken at the address edge, so the latency limits
apply to the address edge of each read. The run counts its cases by the stage
of the access that ``rst_n`` fell in, and it fails unless both kernel reads
and kernel writes ended both with OKAY and with ERROR. The run takes 387 us of
simulated time and sets its own watchdog of 1 ms. Note that Verilator rounds
``$realtime`` to the time unit inside an expression, so the bench copies it
into a variable before it converts it to ps. A zero-delay simulation does not
model a metastable flip-flop, so the run checks the protocol at every phase
and the retimed design by its structure. The lower bounds of the
``core_reset`` latencies and a reset that falls during an image drain are not
checked.

The accumulator drain against the next tile's first inverse round, and the
skid buffer's depth, cannot be seen at the ports. They are asserted in the RTL,
and a failed assertion fails the run. R14 (the intensity at ``-8192``) cannot
be reached from the ports either, since the field at the detector stays near 8.
The model's own tests cover it.

Running the bench
-----------------

You run every entry with Verilator through the sign-off command, which also
builds the bench:

.. code-block:: sh

   signoff run signoff/render_engine.toml --only design,bench --out build/tb/signoff

To run the same entries in the project's four-state simulator, with the
design's registers and memories starting unknown, use:

.. code-block:: sh

   tb/run_four_state.sh

It prints a line for each run and ends with the count of runs passed and
failed. A run fails on a last line other than ``BENCH PASS`` or on the
simulator's error exit, which a failed RTL assertion causes. Logs are in
``build/tb/four_state``, or in the folder that you give as the first
argument. To repeat or vary one run, you give it these plusargs:

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - the run, as in the table above
   * - ``+seed=N``
     - seed of the kernel order, the ready pattern, the input gaps and the
       fabric clock's phase. A run repeats exactly for one seed.
   * - ``+case=A,B``
     - the cases to render, in place of the run's own
   * - ``+period_ns=T``
     - core clock period. The sign-off command adds it from ``design.json``.
   * - ``+watchdog_ns=T``
     - the run's time limit

Every run prints its progress (kernels loaded, each tile sent and rendered,
STATUS reads) and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Results
-------

These results come from the bench check of the sign-off run given under
Coverage and mutants and from the four-state runner, both at commit
``bdcda89``. The Verilator column gives the processor time of each run, as the
sign-off command built it, on a machine busy with other jobs. The nine runs
took 14.3 s together.

.. list-table::
   :header-rows: 1

   * - run
     - tiles rendered
     - beats compared
     - bus transfers
     - simulated
     - Verilator
     - four-state
   * - ``sustained``
     - 6
     - 864
     - 2,082
     - 125 us
     - pass, 1.8 s
     - pass
   * - ``random_ready``
     - 5
     - 720
     - 2,082
     - 115 us
     - pass, 1.6 s
     - pass
   * - ``hold_phases``
     - 4
     - 576
     - 2,082
     - 103 us
     - pass, 1.4 s
     - pass
   * - ``core_reset``
     - 8 (10 dropped)
     - 1,176
     - 2,103
     - 216 us
     - pass, 2.2 s
     - pass
   * - ``fabric_reset``
     - 3
     - 432
     - 4,173
     - 154 us
     - pass, 2.0 s
     - pass
   * - ``reset_phases``
     - 18 (18 inputs dropped)
     - 2,592
     - 8,202
     - 387 us
     - pass, 4.7 s
     - pass
   * - ``registers``
     - 2
     - 288
     - 5,622
     - 142 us
     - pass, 1.7 s
     - pass
   * - ``enable_stop``
     - 3
     - 432
     - 2,085
     - 95 us
     - pass, 1.1 s
     - pass
   * - ``render``, ``annular``
     - 3
     - 432
     - 2,082
     - 92 us
     - pass, 1.3 s
     - pass
   * - ``render``, ``shift_saturation``
     - 5
     - 720
     - 2,082
     - 114 us
     - pass, 1.3 s
     - pass

The sustained run gives ``FIGURE tile_cycles 10871``, the interval between its
first two images, against the specification's 11,520. The sustained tile
period after them is one cycle shorter, 10,870 cycles. Each tile took 256 cycles to arrive. About half of
each run is the kernel load, 2,048 writes of six wait states each.

``reset_phases`` ran 144 cases: 18 STATUS reads and 63 each of kernel reads
and writes, at five wait states. No reset that fell before the answer began to
cross back gave OKAY, and 34 writes ended with ERROR, 7 of which had written
their word.

On the synthesized netlist every run passes from three random starts and from
all ones, with the same tile period, at 11 to 33 s of processor time a run
(``signoff run signoff/render_engine.toml --only gatesim``, at commit
``bdcda89``). ``core_reset`` is the longest. The layout's netlist of that time
failed every run at the first read of ``OUTPUT_SHIFT`` after reset, which gave
8 instead of 0 (``read 0008 (size 2, trans 2, sel 1): read 00000008, expected
00000000``). Since the RTL and the synthesized netlist pass, the fault lies in
that netlist.

Checks seen failing
-------------------

Every check was seen to fail once on a bad input, planted in a scratch copy of
the bench, the RTL or a case, and never committed. Each row gives what was
broken and the error that the bench printed, in the four-state simulator
unless the row names Verilator.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - bad input
     - first error
   * - image
     - one expected beat of ``random_6`` changed (``sustained``)
     - ``tile 2 (case tile 2) beat 11: expected ffffffffffffffff, received 0000000000000000``
   * - held beat, valid
     - the skid buffer pops without ready (``hold_phases``)
     - ``image_out_valid fell before tile 0 beat 4 was taken``
   * - held beat, data
     - the output data flips a bit while the stall is registered
       (``hold_phases``)
     - ``image_out_data changed from 0010000f00110012 to 0010000f00110013``
   * - hold sweep
     - the sweep raises ready again without waiting for the beat
     - ``the hold sweep held fewer cycles than planned``
   * - input rate
     - the tile buffer keeps ready high after a transfer (``sustained``)
     - ``tile_in_ready is high in the cycle after a transfer``
   * - core reset at once
     - ``tile_in_ready``, then ``image_out_valid``, not gated by ``rst_n``
       (``core_reset``)
     - ``tile_in_ready did not fall with rst_n``, ``image_out_valid did not
       fall with rst_n``
   * - core reset release
     - ``tile_in_ready`` forced high for a cycle after release
     - ``tile_in_ready is high at edge 1 after rst_n rose``
   * - unknown values
     - ``image_out_valid`` forced unknown, then ``ahb_readyout`` during a
       transfer (four-state)
     - ``unknown value on tile_in_ready (1) or image_out_valid (x)``,
       ``unknown readyout x``
   * - response
     - an unmapped read expected to get OKAY (``registers``)
     - ``read 000c (size 2, trans 2, sel 1): ERROR, expected OKAY``
   * - wait states
     - kernel writes expected to have none
     - ``write 1290 ...: 5 wait states, expected none``
   * - ERROR shape
     - the slave's ERROR made one cycle long, its first cycle repeated,
       followed by a wait state, and ended with OKAY
     - ``ERROR without its first cycle``, ``first ERROR cycle repeated``,
       ``wait state after the first ERROR cycle``, ``OKAY after a first ERROR
       cycle``
   * - idle bus
     - ``ahb_readyout`` forced low for a cycle with no transfer
     - ``bus slave gives readyout 0 resp 0 with no transfer in its data phase``
   * - bus time-out
     - ``ahb_readyout`` forced low during a read
     - ``read 0000 ...: no response after 401 wait states``
   * - read data
     - STATUS expected to reset to 3
     - ``read 0004 ...: read 00000002, expected 00000003``
   * - STATUS fields
     - seven tiles expected after six; bit 3 of STATUS set in the RTL
     - ``STATUS.tiles is 6, expected 7``, ``STATUS unused bits are 0001``
   * - tile period
     - limit set to 10,000
     - ``tile period 10871 cycles (tile 1) exceeds 10000``
   * - tile arrival
     - arrival expected in one cycle less
     - ``tile 0 took 254 cycles from its first to its last beat``
   * - stopped input
     - the tile buffer ignores enable (``enable_stop``, ``registers``)
     - ``tile 3 beat 0 was taken while the engine should be stopped``,
       ``tile 1 was taken while the engine was stopped``
   * - unexpected beat
     - ``image_out_valid`` forced high after the last tile
     - ``image beat 0000000000000000 offered with no tile expected``
   * - watchdog, progress
     - ``+watchdog_ns=20000``; progress limit of 5,000 cycles
     - ``watchdog: the run did not end within 20000 ns``, ``no image beat or
       bus transfer for 5000 cycles``
   * - case files
     - a missing case; two cases of different kernel sets
     - ``case missing: 0 mask lines and 0 image lines do not make whole
       tiles``, ``1109 kernel and configuration words differ from the first case of
       the run``
   * - completion
     - the run stops waiting one tile early
     - ``1 tiles still expected at the end``
   * - kernel read-back
     - one kernel word expected with its low bit flipped
     - ``read 1190 ...: read 00000000, expected 00000001``
   * - kernel word after a fabric reset
     - neither the old nor the new value accepted
     - ``kernel word 1092 reads 1b3b1e5a, neither the old ... nor the new``
   * - kernel access while busy
     - the register interface and the core both ignore stopped
     - ``kernel write taken at cycle 116616, before tile 0 left``
   * - shift write while busy
     - the register interface takes ``OUTPUT_SHIFT`` writes whenever enable
       is 0
     - ``OUTPUT_SHIFT write taken while a tile was in flight``
   * - busy and stopped
     - busy tied low; stopped ignoring busy; stopped tied low
     - ``does not show busy in tile 0``, ``STATUS shows stopped while a tile
       is in flight``, ``the core did not show stopped within 40 reads``
   * - core reset STATUS
     - STATUS.core_reset tied low; core_reset read as never falling
     - ``core_reset must be 1 and tiles 0``, ``STATUS.core_reset stays high
       after rst_n rose``
   * - tiles after a core reset
     - four tiles expected after the reset
     - ``3 tiles after the reset, expected 4``
   * - short reset in the forward round
     - the first FFT stage of each lane ignores every core reset after the
       first (Verilator, RTL assertions off)
     - ``tile 3 (case tile 1) beat 0: expected 0010001100130007, received
       0005000a00100028``
   * - short reset before the image
     - the detect pipeline's valid tags not cleared by the core reset, as
       mutant 12 of the mutant check (Verilator)
     - ``image beat 0010000b00070003 offered with no tile expected``
   * - image latency to count back from
     - the first image beat's cycle never recorded (Verilator)
     - ``-144357 cycles from the last tile beat to the first image beat is
       too few to count back from``
   * - mid-traffic point
     - tile 2 held back until beat 140 of the drain
     - ``no cycle with a tile arriving during a drain``
   * - kernel access in a core reset
     - the register interface ignores core_reset for a kernel access that
       waits for the core
     - ``read 2348 ...: no response after 401 wait states``
   * - first access after a fabric reset
     - the register interface takes no transfer in the first cycle after
       ``hresetn`` rises
     - ``write 0018 ...: OKAY, expected ERROR``
   * - kernel write in a fabric reset
     - the reset put twelve cycles into the write instead of two
     - ``kernel write answered before the fabric reset``
   * - response at every edge
     - ``ahb_resp`` set from the unsynchronized core reset during a kernel
       access (``reset_phases``)
     - ``first ERROR cycle of 1074 repeated``
   * - STATUS during a core reset
     - the tile count masked with the unsynchronized core reset
     - ``STATUS 00000000: core_reset 0 with tiles 0, expected 1 from before
       the reset``
   * - core_reset latency
     - limits set to one cycle after the fall and three after the release
     - ``core_reset still 0 8024 ps after rst_n fell``, ``core_reset still
       1 12039 ps after rst_n rose``
   * - kernel word after a reset in a write
     - only the old word accepted
     - ``kernel word 1400 reads 1b6207d8, neither the old 00000000 nor the
       new 1b6207d8``
   * - stream ports until the core leaves reset
     - the RTL before the core reset was retimed (commit ``99fa157``), which
       releases the core two edges after ``rst_n``
     - ``tile_in_ready 1 image_out_valid 0 4000 ps after rst_n rose, before
       the core left reset``. That RTL gave no illegal response, STATUS mix
       or kernel word, even with ``rst_n`` in the same time step as an
       ``hclk`` or ``clk`` edge.

Coverage and mutants
--------------------

These are the results of the sign-off run of the release 1.1 RTL (record
``release_1_1``). The release 1.2 RTL, whose delay lines read a defined entry
at every pointer code (Design review, P4), gives the same figures: the check
draws the same mutants under the same numbers, and only their line numbers in
``rtl/fft_butterfly_stage.sv`` move. The checks alone run with:

.. code-block:: sh

   signoff run signoff/render_engine.toml --only design,bench,coverage,mutants --out build/tb2/final

.. list-table::
   :header-rows: 1

   * - measure
     - bar
     - result
   * - lines reached
     - 90%
     - 99.2% (713 of 719)
   * - branches reached
     - 90%
     - 99.4% (335 of 337)
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 17 of 20

Two branches are not reached. One, with its four lines, is the core's own
refusal of a kernel access when it is not stopped. It backs up the refusal on
the ``hclk`` side and cannot be reached while that side works. The other, with
two lines, is the ERROR of a kernel access that is still queued in the
register interface when ``core_reset`` rises, or that leaves the queue after a
fabric reset while the core is not stopped. An access stays queued until the
handshake before it is idle and, after a fabric reset, until ``stopped`` has
crossed. No run of the top-level bench makes a core reset or an enable meet a
queued access, so the bench still does not reach it. The register interface's
unit testbench, ``ahb_registers_tb`` (``make check-unit``), covers it in the
cases "core reset meets a kernel access queued after a fabric reset" and
"enable meets a kernel access queued after a fabric reset". They check the
two-cycle ERROR, every kernel word and the access after the reset ends or
enable falls again. A Verilator line-coverage build of that testbench executes
both lines.

The mutant check flattens the RTL and simulates the macros with the project's
models. It needs no ``[[mutants.keep]]`` entry. If the design fails there with
no mutant on while it passes in the four-state simulator, suspect the SRAM
wrappers first. An older flattened netlist let Verilator clock a macro on its
gated clock after the wrapper's read-data register on ``clk``, and listing
each wrapper under ``[[mutants.keep]]`` cured it.

Read the change that a mutant makes in the check's netlist
(``mutants/mutated.v``, where the mutant's number selects it), because its
description can name a neighbouring line or net. In release 1.0's draw,
mutant 12 was described as a lost reset of lane 0's first FFT stage, but the
copy of the reset that it changed clears only the valid tags of the detect
pipeline. A reset of many cycles leaves those tags harmless, and the short
resets of ``core_reset`` caught it.

Five mutants survive the top-level bench. They are numbered as the sign-off
mutants check numbers them for the release 1.1 and 1.2 RTL. Mutants 0, 24 and 106 are
killed by unit testbenches in ``tests/mutants/``. Model checks prove mutant
98 invisible at the ports of the corner turn and at the inputs of its macro,
and mutant 100 at the ports of the RTL. You run them all with

.. code-block:: sh

   make check-mutant-proofs

which calls ``tests/mutants/run.sh`` for the unit kills and then the proofs,
which you can also run alone with ``make check-mutant-98-proof``,
``make check-mutant-100-proof`` and ``make check-command-capture-proof``.
Every testbench runs twice: on the RTL, where it must pass, and on a copy of
one RTL file with the mutant applied, where it must report the fault in its
own FAIL line. ``tests/mutants/mutate.py`` makes the copy at run time from the
current RTL and stops if the line that it changes is no longer there. It
keys each mutant by the number that the check gives it. The sign-off check
runs only the top-level bench, so it still counts all five as survivors.

Release 1.0's draw left 0, 11, 23, 100 and 106. Mutant 24 makes the change
that 23 made. Mutant 11 of release 1.0, the upper clamp of the imaginary
product, is no longer drawn, and the check's new mutant 11 is caught by the
bench. The clamp's testbench, ``multiplier_clamp_tb``, still runs in
``run.sh`` because it drives every clamp of the multiplier from both sides.
Its mutant is keyed ``clamp`` in ``mutate.py`` and named that way in the
results, so that it is not read as a number of the present draw.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - survivor
     - killed by
     - why the top-level bench cannot see it
   * - 0, ``corner_turn`` of lane 1: the macro is written for every pass-1
       sample, not only for the fourth of each index
     - ``corner_turn_tb``, a unit test of the corner turn with its macro and
       transpose, with pass 2 started as the sequencer starts it
     - A surplus write goes to the word being collected, which the write of
       its fourth sample then completes. A write meets a read only at the
       start of pass 2, while 28 samples of the last pass-1 group are still
       to come, and the 7 reads in those cycles are lost. All 7 belong to
       pass-2 transforms 0 to 3, which are image rows 0 to 3 in the halo.
       Lane 1 carries no forward round, and the sequencer times pass 2 from
       lane 0.
   * - 24, ``detect_accumulate``: bit 26 of accumulator slot 3 stuck at 0
     - ``accumulator_range_tb``, a unit test of detect and accumulate over
       four rounds with fields near full scale
     - The forward transform leaves at most 8,160\ :sup:`2` of energy in the
       spectrum, so the 256 in-band bins add up to at most 16 x 8,160 in
       magnitude. A kernel value is at most 2.83, so the field at a pixel is
       at most 2.83 x 16 x 8,160 / 1,024 = 361, and a sum of eight terms
       stays below 8 x 361\ :sup:`2`, about 2\ :sup:`20`. The runs reach
       138,399, at the saturated pixels of ``shift_saturation``.
   * - 98, ``corner_turn`` of lane 0: the collect register is written in
       every cycle, not only when the FFT output advances
     - ``tests/mutants/corner_turn_proof.sh``, a proof on the corner turn,
       see below
     - A surplus write goes to the slot of the current index, and the cycle
       that advances the index writes the same sample there as the RTL. The
       index leaves a slot only through that cycle or a reset to 0, so when
       it reaches 3 and the word goes to the macro, every slot holds what
       the RTL holds. This needs nothing of the FFT's framing or the stall.
       Only ``test_mode`` high could show it, see below.
   * - 100, ``kernel_access``: the lane of an access is loaded in every cycle
     - ``tests/mutants/kernel_lane_proof.sh``, a proof on the RTL, see below
     - The lane is read only at the end of READING, and the command changes
       only when the register interface starts a handshake. After a short
       core reset the core can take a request again that it has already
       answered. ``core_reset`` then holds off the next handshake until the
       core has finished, as long as ``hclk`` runs at most a third as fast
       as ``clk`` and every synchronizer takes exactly two edges.
   * - 106, ``tile_buffer``: ``reading`` is never set
     - ``tile_buffer_tb``, a unit test of the tile buffer that checks that a
       tile being read is no longer offered
     - ``reading`` gates ``tile_waiting`` and the stall hold of the buffer
       being read. The sequencer looks at ``tile_waiting`` only while idle or
       at the end of a tile's last round, and the forward read ends about
       1,030 cycles after its round starts, some 10,000 cycles earlier. A
       buffer that is not held in a stall repeats the read of the same
       address or keeps its output, and it takes no write while it is read,
       so the pixels reach the transpose unchanged.

These are the results of ``tests/mutants/run.sh``. The whole script takes
about 3 seconds.

.. list-table::
   :header-rows: 1

   * - mutant
     - testbench
     - hold
     - on the RTL
     - on the mutant
   * - 0
     - ``corner_turn_tb``
     - none, 25% of cycles
     - 1,024 pass-2 samples right
     - 28 samples wrong, ``pass1_written`` three cycles early
   * - 24
     - ``accumulator_range_tb``
     - 25% of cycles
     - 1,024 sums right, all at 2\ :sup:`26` or more
     - 229 sums wrong
   * - 106
     - ``tile_buffer_tb``
     - none, 25% of cycles
     - 3,072 pixels right
     - tile still offered in 3,048 cycles of its read, pixels right
   * - ``clamp``, from release 1.0
     - ``multiplier_clamp_tb``
     - none
     - 4,011 products right, 1,981 clamped at +8,191
     - 1,981 products wrong

The kills of mutants 0, 24 and 106 are unit kills. The reasons given for
them in the table above remain arguments at the ports, and none is proved.
Note also that the pixels of ``tile_buffer_tb`` stay right on mutant 106
because the project's macro model keeps its read data while it is idle. The
kit's model drives X after an idle cycle instead.

Mutant 98 is proved with ``tests/mutants/corner_turn_proof.sh``, which takes
about 10 seconds. The script builds the corner turn twice, from the RTL and
from a copy with the mutant applied, each with its transpose, SRAM wrapper and
clock gates, and places both in ``tests/mutants/corner_turn_check.v``. The
macro is cut out of each wrapper, and its read data becomes a free input that
both sides share. Its clock, ``ce_in``, ``we_in`` and ``addr_in`` are compared
at every step, and ``wd_in`` at each rising edge of its clock with ``ce_in``
and ``we_in`` high, where the macro stores it. The ports of the corner turn
are compared at every step. ``clk`` toggles at every step, every register
starts at zero, and every other input is free at every step, ``reset`` and
``stall`` included. The proof therefore holds for any framing of the FFT
output and in both lanes. ABC merges the registers that the two sides share
by signal correspondence, which leaves 532 of 3,619 latches, and then proves
the check with PDR.

The proof holds ``test_mode`` low, as the Integration document requires in
functional use. With ``test_mode`` high every clock gate passes every edge.
A pass-1 write that a stall holds in the wrapper is then stored again at each
edge from a write-data register that reloads during the stall, and the mutant
has meanwhile written a sample of the next index into the collect register.
``TEST_MODE=free`` leaves ``test_mode`` free and finds that trace.
``MUTANT`` applies another mutant of ``mutate.py`` that changes the corner
turn. Because the macro's inputs are compared, the check is stricter than
the ports, and mutant 0 already fails on its first surplus write.

.. code-block:: sh

   make check-mutant-98-proof
   make check-mutant-98-proof TEST_MODE=free

PDR stops after ``PROOF_TIME_LIMIT`` seconds (240 by default). The script
fails on a counterexample, an undecided result or a failed step, and it
replays a counterexample into ``trace.vcd`` in its build folder. These are the
runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - ``test_mode``
     - result
   * - 98
     - low
     - proved, 10 s
   * - 98
     - free
     - differs at step 13, 7 s
   * - 0
     - low
     - differs at step 1, 18 s

Mutant 100 is proved with ``tests/mutants/kernel_lane_proof.sh``, which
takes about 30 seconds. The script builds a miter of the register interface
and the sequencer, the RTL against a copy with the mutant applied. Every
datapath unit is cut out. Its outputs become free inputs that both sides
share, and every net into it is compared, as are the ports. A harness drives
the clocks from the model checker's step of 0.5 ns. ``clk`` toggles at every
step, and ``hclk`` keeps each level for at least three steps and for any
number more. Every other input, ``rst_n`` and ``hresetn`` included, is free
at every step. ABC first merges the registers that the two sides share by
signal correspondence, which leaves 683 of 1,703 latches, and then proves
the miter with PDR. The script passes only on ABC's ``Property proved`` and
replays a counterexample into ``trace.vcd`` in its build folder.

The proof rests on these assumptions:

- ``hclk`` keeps each level for at least 1.5 ns, so it runs at most a third
  as fast as ``clk``, at any phase, and it may slow down or stop. The
  specification gives 250 MHz against 1 GHz, a quarter, so a third leaves
  room for drift and for a duty cycle between 37.5% and 62.5%.
- Every synchronizer passes a change in exactly two edges, as the RTL does in
  every simulation, the top-level bench included. A first stage that goes
  metastable and settles late is left out (see below).
- Both sides start with every register at zero. The resets are free inputs,
  so every state that a reset sequence reaches from there is covered. The
  registers that take no reset hold commands and data, which are loaded
  before they are read.
- The cut units may drive any value in any cycle, which covers all that they
  can do.

You change the clocks and the synchronizers with ``LEVEL_STEPS``,
``MAX_LEVEL_STEPS`` and ``SYNCHRONIZERS``, and the register interface with
``REGISTER_INTERFACE`` (a file that replaces ``rtl/ahb_registers.sv``). These
are the runs of the script. A step is half a ``clk`` period.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hclk`` levels
     - synchronizers
     - result
   * - current
     - at least 3 steps
     - two edges
     - proved, 27 s
   * - ``5f4a816``, acknowledge copy cleared by ``core_reset``
     - at least 3 steps
     - two edges
     - proved, 36 s
   * - current
     - at least 2 steps
     - two edges
     - outputs differ at step 93, 68 s
   * - current
     - free
     - two edges
     - outputs differ at step 49, 14 s
   * - ``5f4a816``
     - free
     - two edges
     - outputs differ at step 68, 14 s
   * - current
     - exactly 4 steps
     - first stage may miss one edge
     - outputs differ at step 95, 21 s
   * - current
     - at least 5 steps
     - first stage may miss one edge
     - proved, 35 s

With both clocks free, sby's PDR alone finds a difference on the current RTL
at step 38 after 76 seconds, and on ``5f4a816`` at step 41 after 71 seconds.
A bounded run of the current RTL (ABC's ``bmc3``) was clean to step 29 after
9 minutes and was then stopped. In both PDR traces ``core_reset`` withdraws
a request after the core's synchronizer has caught it, and ``hclk`` runs fast
enough for the register interface to load the next command before the core
takes the old request. The copy of the acknowledge stays low throughout both,
so the change that took its reset away does not bear on them. Every
free-clock trace has ``hclk`` running faster than ``clk`` at some point, or
``clk`` stopping, which the specification does not allow.

A first stage that goes metastable can settle to the old value and pass a
change one edge late. ``SYNCHRONIZERS=late`` replaces the two synchronizer
modules with ``tests/mutants/late_synchronizer.sv`` and
``tests/mutants/late_reset_synchronizer.sv``, whose first stage may miss a
change at one edge but never at two in a row. With them the mutant can be
seen even at exactly four ``clk`` periods to one ``hclk`` period:

.. code-block:: sh

   make check-mutant-100-proof SYNCHRONIZERS=late LEVEL_STEPS=4 MAX_LEVEL_STEPS=4

In that trace the core has answered a kernel write when ``rst_n`` falls for
0.5 ns. The core reset clears the core's acknowledge, and the core leaves
reset while the request is still up, so it takes the same command again. On
the ``hclk`` side the acknowledge copy ends the request and then falls, but
the first stage of ``core_reset_state_synchronizer`` misses one edge. The
register interface therefore starts the next queued write, which is for the
other lane, while the core is in READING. The RTL still meets the
specification, because ``core_reset`` rises on the edge that loads the new
command and ends that access with ERROR, and the core writes the old slot
value into the same word again. The new command never changes on or near the
edge at which the core takes the old request, so the core does not capture a
mixed command (see below). The mutant writes that word into the new
command's lane instead. Two-edge synchronizers with ``hclk`` levels of at least two steps
give the same sequence when ``hclk`` first runs at half the ``clk`` rate and
then slows down. Mutant 100 is therefore equivalent to the RTL only as far
as every crossing takes two edges, which is all that a simulation of the RTL
can show, so no bench can kill it.

Kernel command capture
~~~~~~~~~~~~~~~~~~~~~~

The core's ``kernel_access`` takes the command (``kernel_write``,
``kernel_index``, ``kernel_bin`` and ``kernel_write_data`` of
``u_ahb_registers``) on the ``clk`` edge at which it is in IDLE, sees the
synchronized request and has no acknowledge up. If the register interface
changed those registers near that edge, the core could capture a mix of the
old and the new command. ``tests/mutants/command_capture_proof.sh`` proves on
the RTL alone that this never happens. It uses the cut, the clock harness,
the synchronizer models and PDR of the kernel lane proof, with its
assumptions on the registers, the resets and the cut units, and no miter. A
wrapper, ``tests/mutants/command_capture_check.v``, brings the capture state
and the command out of the flattened design and asserts the property.

In the model a step is 0.5 ns. The capture registers load at the step at
which ``clk`` rises, with the command of the step before. The check fails
when the command changes at that step or within ``CAPTURE_WINDOW`` steps
before or after it. A capture during a core reset counts as well. A change at
the same step is the mixed capture itself, because the model lets ``clk``
sample first, which silicon does not promise. The window defaults to 3 steps
on either side. The crossing paths into
``clk`` have a maximum delay of 1 ns that ignores clock latency and no hold
check, so a command launched up to 1 ns before the edge can still be in
flight. Another 0.5 ns on each side covers a difference between the
insertion delays of the two clock trees. The wrapper also checks that
``access_data`` changes only at those capture steps, and then to the command
of the step before, which ties its copy of the capture condition to the RTL.

With ``hclk`` levels of exactly four steps the harness puts every ``hclk``
edge midway between two ``clk`` rising edges, where no change could fall on
the capture step. The wrapper therefore inverts ``clk`` in some traces,
chosen once at the start of each, which puts every ``hclk`` edge on a ``clk``
rising edge. The default run is the specified ratio with the late-settling
synchronizers:

.. code-block:: sh

   make check-command-capture-proof
   make check-command-capture-proof SYNCHRONIZERS=ideal MAX_LEVEL_STEPS=

``SYNCHRONIZERS``, ``LEVEL_STEPS``, ``MAX_LEVEL_STEPS`` (empty for no upper
limit) and ``REGISTER_INTERFACE`` work as for the kernel lane proof. PDR
stops after ``PROOF_TIME_LIMIT`` seconds (240 by default). The script fails
on a counterexample, an undecided result or a failed step. It replays a
counterexample into ``trace.vcd`` and names the flags that are set at its
last step (``change_before``, ``change_after``, ``capture_mismatch``). These
are the runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hclk`` levels
     - synchronizers
     - window
     - result
   * - current
     - exactly 4 steps
     - first stage may miss one edge
     - 3 steps
     - proved, 4 s
   * - current
     - exactly 4 steps
     - two edges
     - 3 steps
     - proved, 4 s
   * - current
     - at least 4 steps
     - first stage may miss one edge
     - 3 steps
     - proved, 3 s
   * - current
     - at least 4 steps
     - two edges
     - 3 steps
     - proved, 4 s
   * - current
     - exactly 4 steps
     - first stage may miss one edge
     - 4 steps
     - change 4 steps after a capture, 9 s
   * - current
     - exactly 4 steps
     - two edges
     - 5 steps
     - change 5 steps before a capture, 5 s
   * - current
     - at least 3 steps
     - first stage may miss one edge
     - 3 steps
     - change 2 steps after a capture, 15 s
   * - current
     - at least 3 steps
     - first stage may miss one edge
     - 1 step
     - proved, 3 s
   * - command loaded while the request is up
     - exactly 4 steps
     - first stage may miss one edge
     - 3 steps
     - counterexample at step 68, 4 s
   * - command loaded while the request is up
     - exactly 4 steps
     - first stage may miss one edge
     - 0 steps
     - counterexample at step 60, 4 s

At the specified ratio, and with ``hclk`` at that rate or slower, the command
therefore never changes within 1.5 ns of the edge at which the core takes it,
and no mixed command is captured. The margin is one step. With the
late-settling synchronizers the nearest change comes 2 ns after a capture,
in the sequence of the mutant 100 trace. After a core reset the core takes
the old request again at a ``clk`` edge midway between two ``hclk`` edges,
and the register interface, whose acknowledge copy has just ended that
request, loads the next queued command at the following ``hclk`` edge. With
two-edge synchronizers the nearest change is the ordinary handshake, in which
the command loads with the request 2.5 ns before the core takes it. Only
``hclk`` levels of three steps, faster than the specification allows, bring a
change closer, to 1 ns after a capture.

The last two runs show that the check can fail. Their register interface is
a copy of ``rtl/ahb_registers.sv`` whose command registers load in every
``hclk`` cycle while ``kernel_request`` is up:

.. code-block:: sh

   sed 's/^    if (handshake_start) begin$/    if (handshake_start || kernel_request) begin/' \
     rtl/ahb_registers.sv > build/mutants/ahb_registers_loaded.sv
   make check-command-capture-proof REGISTER_INTERFACE=build/mutants/ahb_registers_loaded.sv

With a window of 0 steps the new write data loads on the very step at which
the core takes the command, in a trace with ``clk`` inverted.

Three-lane derivative
---------------------

The three-lane level ``render_engine_l3`` is verified with the same bench,
cases and runs as the two-lane block. Its bench,
``tb/tb_render_engine_l3.sv``, is generated from ``tb/tb_render_engine.sv``
by ``scripts/derive_bench.py``, which changes only the module under test and
the tile period limit, 9,000 cycles. To change the bench, you edit the
two-lane bench and run the script again, never the generated copy. The runs
are the ``bench`` entries of ``designs/render_engine_l3.json``. You run the
checks of the level with these commands:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make check-bench-derivation``
     - fails if the generated bench is not current, then runs
       ``tests/bench/test_derive_bench.py``, which shows that the check fails
       on a stale copy, on a changed two-lane bench and on a change that no
       longer matches exactly one line
   * - ``make check-four-state-l3``
     - runs every bench entry of the level in the four-state simulator with
       ``tests/bench/run_four_state_level.py``, judged as
       ``tb/run_four_state.sh`` judges the two-lane runs. Logs are in
       ``build/tb/four_state_l3``.
   * - ``make check-unit``
     - runs the register interface's unit test ``ahb_registers_tb`` and the
       bring-up test ``core_tb`` at two lanes and ``core_tb_l3`` at three, on
       every rendered case and in the ordering runs of the section Enable,
       fabric reset and the shadow copy, 25 runs in all
   * - ``make check-mutant-proofs``
     - runs the unit kills of ``tests/mutants/run.sh``, the three-lane ones
       and the self-tests of the lane hold checks included
   * - ``make check-mutant-proofs-l3``
     - runs the kernel lane and command capture proofs with
       ``PROOF_LANES=3`` and the proofs of survivors 0 and 107 below, about
       six minutes
   * - ``make check-reset-enables``
     - checks on every level's sources that ``hresetn`` reaches no register
       but through its reset (section Enable, fabric reset and the shadow
       copy)

``make check`` runs the derivation test, the unit tests, both proof targets
and the reset-enable check in its common stream, and the four-state runs in the derivative's
function stream.

The units whose behaviour depends on ``LANES`` (kernel access, detect and
accumulate, the sequencer and the lane) are tested at three lanes as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - testbench
     - checks at three lanes
   * - ``core_tb_l3``
     - ``render_engine`` with ``LANES`` = 3. All 2,048 bins are written over
       AHB and read back, and each is found in the bank of lane k mod 3 at
       slot k div 3 by a hierarchical read of the macro models. Words that
       hold no kernel must stay unwritten. Before the load, slot 2 of lane 2
       (words 128 to 191) is filled with nonzero data. Every case renders
       bit-exact with ready always high and with ready low in a quarter of
       the cycles. Once the tiles have left and the engine is disabled, every
       bin is written and read back again with other values, so the kernel
       window must reach all three banks after the lanes have been held. The
       lane hold and the macro accesses are checked in every cycle, as the
       next two sections describe.
   * - ``core_tb_l3 +force_output``
     - the same with lane 2's FFT output forced to full scale (8,191 and
       -8,192) while lane 2 is held. The forced value is read by detect and
       accumulate in the round without a ninth kernel (33,804 samples in
       ``random_6``), and the images stay bit-exact because its eigenvalue
       is taken as zero.
   * - ``core_tb_l3 +fabric_reset``
     - ``hresetn`` falls while tile 0 of ``shift_saturation`` renders, and
       the tile must leave with the captured ``OUTPUT_SHIFT`` of 1
   * - ``accumulator_range_l3_tb``
     - detect and accumulate over three rounds with fields near full scale
       and holds in a quarter of the cycles. Lane 2 gets a full field in
       round 3 as well, which must add nothing.
   * - ``kernel_lane_proof.sh``, ``command_capture_proof.sh``
     - the proofs of the two-lane block, built with ``LANES`` = 3. Both cut
       out the output stage by its type and free its outputs, so the image
       port's stall reaches the sequencer and the lanes as a free input and
       the new ``hold`` input of the output stage needs no change to either
       script.

Lane hold
~~~~~~~~~

``core_tb`` models the lane hold of the specification (section
"Three-lane derivative", "Schedule") and compares it with each lane's stall
input in every cycle. The model counts only the cycles that the image port
does not stall, because the schedule stops with the port. It takes the start
of a round from the sequencer's start pulses and the image port's stall from
the ports, as the registered copy of ``image_out_valid`` high and
``image_out_ready`` low.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - check
   * - a lane with no work in the round is held, 255 cycles after the round
       starts
     - The lane's stall must equal the port stall ORed with the modelled
       hold. The hold rises in the 256th cycle, one cycle after the sequencer
       asserts it, because it passes through the registered stall copy.
   * - the hold is released in the cycle after the start of the next round
       that has the lane's kernel
     - The same comparison, in the cycle after each inverse start.
   * - a held lane has finished its last round's work
     - A held lane's FFT output must not be valid.
   * - a held lane, or one with no kernel in the round, gets neither the mask
       spectrum nor a pass-2 start
     - A held lane must see neither ``mask_valid`` nor ``pass2_start``. At
       the end, each lane must have taken 1,024 mask samples per kernel that
       it banks and one pass-2 start per kernel, and lane 0 one more for the
       forward round.
   * - no lane is held while no tile runs
     - From 1,024 cycles after the last round's pass-2 start, when that
       pass has been fed, a hold may fall without a round start, and
       no lane may still be held when the tile's last beat leaves. The
       kernels are then loaded and read back through all three banks.
   * - at two lanes no lane is held
     - ``core_tb`` runs the same model with no hold, and no lane may be held
       in any cycle.

The specification gives no cycle for the release at the end of a tile, so
the model accepts it anywhere between the end of the last pass 2 and the
tile's last beat. The RTL releases lane 2 1,025 cycles after that pass-2
start.

Each check was seen to fail on a mutant that breaks one rule, and these
self-tests stay in ``tests/mutants/run.sh`` as kills of the ``hold_``
mutants of ``tests/mutants/mutate.py``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - check that fails (``random_2``)
   * - ``hold_never``, the hold never set
     - the hold comparison, and the count of held cycles (0 for lanes 1 and
       2)
   * - ``hold_early``, set one cycle early
     - the hold comparison, 10 errors
   * - ``hold_count_stall``, the count run on through port stalls
     - the hold comparison (20 errors in ``random_6``, none in ``edge``)
   * - ``hold_drain``, set 100 cycles after the round starts
     - held while the FFT output is valid (16,792 errors). The images stay
       bit-exact.
   * - ``hold_soon``, set 5 cycles after the round starts
     - the image comparison
   * - ``hold_kept``, never released
     - the hold comparison and a held lane taking mask samples
   * - ``hold_mask``, the mask spectrum not gated by ``kernel_present``
     - a held lane taking mask samples, the count (9,196 of 8,192 for lane
       2), and the images
   * - ``hold_pass2``, every lane started in pass 2
     - a held lane taking a pass-2 start
   * - ``hold_idle``, the hold kept while no tile runs
     - lane 2 still held after the last tile, and the reload of lane 2's
       bank
   * - ``hold_two_lanes``, at two lanes a hold on every inverse start
     - the hold comparison at two lanes
   * - ``absent_eigenvalue`` with ``+force_output``
     - the image comparison, every beat saturated

Two more were seen to fail once by hand: lane 2 denied its pass-2 starts
(the count, 0 of 8) and ``+force_output`` on ``hold_never`` (no forced sample
read).

The images alone say little about the hold's timing. A hold 100 cycles, and
even 12 cycles, after the round start still renders ``random_2`` bit-exact,
and only a hold 5 cycles after it changes an image. The margin of the
255-cycle count over the FFT's drain is therefore held by the exact hold
comparison and by the check on the FFT output, not by the image comparison.

Since the hold, lane 2 takes no mask spectrum in the round without a ninth
kernel, and its operand register loads only with ``mask_valid``. The weight
guard of the kernel multiplier (``w_re`` and ``w_im`` ANDed with
``kernel_present``) can then no longer be seen, so the former kill of that
guard by ``core_tb_l3 +force_present`` is gone. The absent kernel is kept out
by the hold, the gated mask spectrum and the zero eigenvalue.

Macro accesses
~~~~~~~~~~~~~~

``core_tb`` also counts the accesses of every 256x128 macro (each lane's
corner turn and kernel bank, the mask spectrum and the accumulator) in a
sliding window of four cycles. An access is counted at an edge where the
wrapper's registered request is high and its hold is low. More than two in
any four cycles fails the run, as the specification's section "Memories"
requires. The tile buffers are not counted. Their fill writes a word in every
cycle while the input streams at one beat every second cycle (a peak of four
accesses in four cycles in ``random_6``), which the traffic row of the same
section allows and its closing sentence does not. This check kills survivor
30 below.

Results
~~~~~~~

These results come from the RTL of commit ``3de6b9a`` and the tests of
commit ``cedb8dd``, on a machine busy with other jobs. The sign-off runs use
only the bench, which these commits leave as it is. The sign-off runs are

.. code-block:: sh

   signoff run signoff/render_engine_l3.toml --only lock,design,bench,coverage,mutants --out build/function_l3 -j 4
   signoff run signoff/render_engine.toml --only lock,design,bench,coverage,mutants --out build/function_l2 -j 4

The lock check had no locked copy to compare in the work tree used, and
reported not applicable.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench derivation test
     - 7 passed, 2 s
   * - four-state runs (``make check-four-state TOP=render_engine_l3``)
     - 10 passed, 0 failed, 16 s, ``FIGURE tile_cycles 8697``
   * - sign-off design and bench, ``function_l3``
     - pass. The ten runs take 60 s in Verilator, against the 40 s that the
       command advises for its mutant runs.
   * - sign-off coverage, ``function_l3``
     - lines 99.2% (739 of 745), branches 99.2% (350 of 353), 191 s
   * - sign-off mutants, ``function_l3``
     - 27 of 30 caught (bar 26), one more proved equivalent; 15 of 20 in
       control logic (bar 14); 937 s
   * - sign-off coverage, ``function_l2``
     - lines 99.2% (714 of 720), branches 99.4% (336 of 338), 188 s
   * - sign-off mutants, ``function_l2``
     - 28 of 30 (bar 26), 17 of 20 in control logic (bar 14), with the
       survivors 0, 24, 98, 100 and 106 of the two-lane section above; 725 s
   * - ``tests/unit/core/run.sh``
     - 19 passed, 0 failed, 46 s
   * - ``tests/mutants/run.sh``
     - 50 passed, 0 failed, 81 s
   * - ``make check-mutant-proofs``
     - passed, 145 s, the two-lane proofs of mutants 98 and 100 and the
       command capture proof included
   * - kernel lane proof, three lanes
     - proved, 316 s
   * - command capture proof, three lanes
     - proved, 3 s
   * - proofs of survivors 0 and 107
     - proved, 2 to 16 s for each FFT stage and 15 s
   * - ``make check-mutant-proofs-l3``
     - passed, 364 s

The sustained run gives ``FIGURE tile_cycles 8697``, the interval between its
first two images. The sustained tile period is one cycle shorter,
4 x 2,174 = 8,696 cycles, against the level's 9,000.

The lines and branches that the three-lane runs miss are those that the
two-lane runs miss, and one more branch: the fallback of the kernel access's
read multiplexer for the fourth code of its two-bit lane number
(``rtl/kernel_access.sv``, ``read_lane``). The lane number comes from
``k mod 3`` and never takes that code.

Survivors
~~~~~~~~~

The three-lane draw is not the two-lane draw. It holds none of the changes
of the two-lane survivors, so 98 and 100 have no counterpart there. Eight
mutants survive the bench: 0, 15, 30, 90, 93, 97, 106 and 107, numbered as
the check draws them for the RTL that defers the shadow copy. The unit kills
run in ``tests/mutants/run.sh`` and are keyed ``l3_N`` in
``tests/mutants/mutate.py``. Most survive for the same reason.
``image_out_ready`` holds the datapath only while the output holds a beat,
and beats leave only during the drain, which lies inside the next tile's
forward round. Lanes 1 and 2, the broadcast and the detect pipeline therefore
never see a port stall while they work, and a unit test with holds in a
quarter of the cycles is needed to see a fault in their hold logic.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - survivor
     - answer
     - why the bench cannot see it
   * - 0, ``fft_butterfly_stage`` (lane 2, stage 3): bit 6 of the biased sum
       inverted in the upper clamp's comparison
     - proved invisible at the ports of all five stage settings,
       ``tests/mutants/unit_proof.sh``, 2 to 16 s each
     - The halved value exceeds 8,191 only at 8,192. Inverting its bit 5
       moves a value by 32 and never carries it across that boundary.
   * - 15, ``mask_spectrum``: ``mask_valid`` cleared during a hold
     - ``mask_spectrum_tb`` with holds, which takes 2,341 of 3,072 samples,
       2,049 of them wrong
     - no hold during a broadcast
   * - 30, ``output_stage``: the drain's ``phase`` stuck at 0, so the drain
       reads the accumulator in every cycle
     - ``core_tb_l3``, whose macro access count finds three accesses in four
       cycles of the accumulator (2,347 errors in ``random_2``)
     - The drain then ends twice as early and still gives every beat in
       order, at most one every four cycles. Only the accumulator's access
       rate changes.
   * - 90, ``output_stage``: the rounding flag loaded in every cycle from
       ``OUTPUT_SHIFT`` instead of at the shadow copy
     - ``core_tb_l3 +fabric_reset``, with all 144 beats wrong
     - ``OUTPUT_SHIFT`` changes only while the core is stopped, or by a
       fabric reset. The bench's ``fabric_reset`` run renders ``annular``,
       whose shift is already 0.
   * - 93, ``detect_accumulate``: the slot tag of stage 8 moves during a
       hold
     - ``accumulator_range_l3_tb`` with holds, with 548 of 1,024 sums wrong
     - no hold while the detect pipeline works
   * - 97, ``fft_twiddle`` (lane 1, second twiddle): ``inverse`` never
       loads
     - ``fft_pipeline_tb``, which mixes forward and inverse groups from an
       unknown start, with 5,421 wrong cycles
     - Lane 1 runs only inverse groups, and the mutant check starts every
       register at 1.
   * - 106, ``ahb_registers``: a kernel access admitted while
       ``core_reset`` is 1
     - ``ahb_registers_tb``, case "core reset seen while stopped is still
       high", in which the ERROR comes after one wait state
     - Between ``core_reset`` crossing and ``stopped`` falling, for a cycle
       or two, the access is queued and then refused. No bench access falls
       in that window.
   * - 107, ``detect_accumulate``: the clock gate of stage 4 always enabled
     - proved invisible where stage 5 reads stage 4, with ``test_mode`` low,
       15 s, see below. The proof at the ports is undecided.
     - Stage 5 reads stage 4 only after a load that ``active[3]`` allowed,
       so the extra loads are never read.

Mutant 107 is a power-saving enable whose extra loads nothing reads. Its
proof (``make check-survivor-107-proof-l3``, also run by the earlier name
``check-survivor-106-proof-l3``) compares a probe instead of the
ports. ``tests/mutants/stage_four_probe.py`` adds the probe to both copies of
``rtl/detect_accumulate.sv``. It shows ``active[4]`` and, while that is high,
every pair product of stage 4. Stage 5 is the only reader of those registers, and it
loads them only at an edge with ``active[4]`` high and no hold, so two copies
whose probes agree feed stage 5 alike. The same probe finds a stage 4 that
never loads at step 7 and one that ignores the hold at step 9. The proof
holds ``test_mode`` low. With ``test_mode`` free the comparison at the ports
differs at step 17, because ``test_mode`` high lets stage 5 load at every
edge. At the ports with ``test_mode`` low, PDR gave no answer within 1,500 s
at one lane. The two copies' stage 4 registers differ wherever ``active[4]``
is low, so signal correspondence cannot merge them, and the 2,790 registers
left at one lane (6,182 at three) are too many for PDR.

What is not checked
~~~~~~~~~~~~~~~~~~~

The sign-off gate-level runs were not made at three lanes for this section,
and the scan shift and reset simulations are reported in the Test document.
Coverage cannot show which branches lane 2 reached, because the command
counts the three lane instances as one module. The bench never stalls the
datapath at the port during an inverse round, so the stall logic of lanes 1
and 2 and of the detect pipeline is checked only by the unit testbenches.
The lane hold is checked only by ``core_tb``. The bench sees it through the
images and the tile period alone, which a hold up to about 240 cycles early
leaves unchanged. ``core_tb`` never resets the core while a lane is held, so
a hold across a core reset is checked only through the bench's
``core_reset`` run, bit-exact. The release of the hold at the end of a tile
is checked within a window, not at a cycle. Port stalls fall only during the
drain, so they meet a hold's count in a few cycles of the forward round (20
in ``random_6``) and never in the cycle of a round start or of the hold's
rise, even with ready high in only a tenth of the cycles. The proof at the ports of
mutant 107 stays undecided.

Enable, fabric reset and the shadow copy
----------------------------------------

The core copies the configuration shadows only while it holds no tile, and
``stopped`` counts a tile from the edge of its first beat (Design review, S2
and S7 to S10). The order of a CONTROL write, a fabric reset, the shadow copy
and a tile's first beat cannot be swept from the top-level bench, whose
``registers`` run covers only a disable right after a first beat. It is
checked by three ordering runs of the bring-up testbench at each lane count
(``core_tb`` and ``core_tb_l3`` in ``tests/unit/core/run.sh``), by the
register interface's unit test and by a check of every level's sources.

Ordering runs
~~~~~~~~~~~~~

``enable_toggle`` and ``reset_enable`` run ``hclk`` at 4.006 ns, so that the
bus edges fall at a new phase of ``clk`` in each step. Their expected images
come from the model, which renders ``random_2`` with kernels 0 and 1 alone
for the eigenvalues that each tile must use, one image for each subset of
the new values. ``run.sh`` fails if two of these images are equal in any
tile. Each run was seen to fail on the RTL of commit ``a6dcb88``, whose
shadow copy followed every enable rise and whose ``stopped`` read the busy
flag.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - run
     - drives
     - checks
     - first error on the RTL of ``a6dcb88``
   * - ``enable_toggle``
     - A tile waits at the input of the stopped engine. CONTROL 1, CONTROL 0,
       two eigenvalue writes and CONTROL 1 follow back to back, at eight
       ``hclk`` phases.
     - A tile taken in the short enable renders with the eigenvalues from
       before the toggle, and the next tile with the writes that got OKAY.
       The next tile's first beat must not come before the held tile's last
       image beat.
     - ``tile 0 beat 0: got 0000000000010003, expected 0000000000000001``
   * - ``reset_enable``
     - ``hresetn`` falls for two to four ``hclk`` cycles at six points of a
       tile, from its arrival to its image, twice each, and CONTROL 1 is
       written within three cycles of the release.
     - Every tile leaves with the eigenvalues and the ``OUTPUT_SHIFT`` of 1
       that it was taken with, and the registers read their reset values.
     - ``got 0000000000000000, expected 0000000000010002``
   * - ``stop_race``
     - The engine is idle and enabled. CONTROL 0 ends its data phase at
       ``hclk`` edge E while ``tile_in_valid`` rises for each ``clk`` edge
       from E-2 to E+6, at four phases. STATUS is then read in every cycle,
       with EIGENVALUE0 writes among the reads.
     - A tile whose first beat was taken keeps ``stopped`` at 0 and every
       write refused until its last image beat, and ``busy`` reads 1 from
       four ``hclk`` cycles after that beat. Without a first beat
       ``tile_in_ready`` stays low, no beat is taken and STATUS reads busy 0
       and stopped 1.
     - ``STATUS read ... gave busy 1 stopped 1 while the core held the
       tile`` and ``EIGENVALUE0 write ... got OKAY while the core held the
       tile``

At commit ``816ed57`` ``tests/unit/core/run.sh`` passes 25 of 25 runs in the
four-state simulator, in about 35 s. The ordering runs report these figures,
the same at both lane counts except for the writes of ``stop_race``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``enable_toggle``
     - 8 phases, the first beat taken in the short enable in all 8, 16 of 16
       eigenvalue writes OKAY
   * - ``reset_enable``
     - 12 resets, each tile bit-exact
   * - ``stop_race``
     - 36 offsets, 24 tiles taken (first beats at E-2 to E+3), 321 of 348
       protected writes refused at two lanes and 273 of 298 at three

Register interface
~~~~~~~~~~~~~~~~~~

The handshake monitor of ``ahb_registers_tb`` lets ``kernel_request`` rise
at the first ``hclk`` edge that samples ``hresetn`` low, where an access that
leaves the queue starts with its own command, and at no later edge of the
reset. The case "fabric reset while a kernel access waits for the handshake"
sweeps the reset across the eight cycles in which the queued read may start,
held low for one edge and for three, and checks the commands that the core
received after each reset. It prints how many requests rose at a first reset
edge, 2 in both simulators at seed 1. A copy of the register interface that
raises the request at every idle edge of a fabric reset fails the case with
``request raised after the first edge of a fabric reset``.

Reset reach
~~~~~~~~~~~

``make check-reset-enables`` runs ``scripts/check_reset_enables.py`` on the
sources of the six designs (the two-lane and three-lane blocks, their ID
copies, the grade and the compact block). It elaborates each with Yosys,
with the macros, the clock gate and the tie cells as black boxes, and follows
``hresetn`` through the combinational logic. It fails when ``hresetn``
reaches a register by any pin other than its reset, such as the load enable
or the data of a register that it does not reset, and names each register,
pin and path. It also fails on a design with no ``hresetn`` port, with no
flip-flops or with an elaboration error. Its cases in ``tests/reset`` show
each of these.

On the register interface of commit ``a6dcb88`` the check fails on
``kernel_request`` and the 40 command bits, whose load enable took
``hresetn``:

.. code-block:: text

   offender: kernel_request (ahb_registers.sv:373) pin EN (bit 0), not reset by hresetn, fed by hresetn -> u_ahb_registers.handshake_start
   offender: kernel_write_data (ahb_registers.sv:384) pin EN (28 bits), not reset by hresetn, fed by hresetn -> u_ahb_registers.handshake_start

with the same lines for ``kernel_write``, ``kernel_index`` and
``kernel_bin``, and ``kernel_request`` also at its D pin. ``make
check-reset-enables-before-repair`` repeats that run on the released and the
ID copy of that register interface, and passes only when both copies fail
and name all five registers. It reads the history, so the test command leaves it out.

ID register
-----------

Release 1.5 verifies the ID register with a patched copy of each level's
bench. ``eco/tb_render_engine.patch`` adds the reads to the two-lane bench,
the derivative's copy is derived from the patched one by
``scripts/derive_bench.py``, and ``eco/tb_render_engine_l3.patch`` then sets
its lane count to 3. ``make eco-sources`` writes both copies to
``build/eco/tb``, beside the patched RTL, and the design files
``designs/render_engine_id.json`` and ``designs/render_engine_l3_id.json``
name them. The released benches stay as they are.

A task checks each field of an ID read apart (lane count, metal revision,
release minor and major numbers, reserved bits), each with its own message.
The patched runs add:

.. list-table::
   :header-rows: 1

   * - run
     - ID accesses
   * - ``registers``
     - reads back to back with each other and with STATUS; writes of all ones
       and of zero, each the two-cycle ERROR, with ID unchanged after them;
       byte, halfword and doubleword accesses, each ERROR; 0x000C taken out
       of the unmapped reads only, every other unmapped read and write kept
   * - ``fabric_reset``
     - a read whose data phase is under way when ``hresetn`` falls, which
       keeps the ID value; two reads in reset, OKAY with data 0; a read in
       the first cycle after each release
   * - ``core_reset``
     - a read while ``rst_n`` holds the core in reset, and one at the first
       ``hclk`` edge after ``rst_n`` rises
   * - ``sustained`` and ``render``
     - ID and STATUS read back to back twice with STATUS showing busy, once
       in the first tile and once while an image drains

Every run stays bit-exact, and the sustained tile period stays at 10,870
cycles at two lanes and 8,696 at three, with ``FIGURE tile_cycles`` one cycle
longer (10,871 and 8,697, the interval between the first two images).
``make check-bench-id`` (with ``TOP`` for the level) runs the patched bench in the four-state simulator in about 20 s, and
the test command runs it at both levels. Against the released RTL the patched
bench fails, each ID read answered with ERROR.

Sign-off's function checks of the ID configurations (``make
check-function-id``) give the released figures: lines and branches 99.17% and
99.41% at two lanes and 99.20% and 99.16% at three, mutants 28 of 30 and 17
of 20 at two lanes and 27 of 30 and 15 of 20 at three, with the released
survivors. Neither default draw puts a mutant into the new read term, so
three faults planted in it are sign-off faults of the ID configurations
(``tests/faults/id_*.patch``): the decode moved to 0x000D, 0x000C left out of
the read hits, and one bit of the ID value inverted. The bench must catch
each.

An extra draw of the mutant check (seed 2) put one mutant into the read-hit
list: its condition stuck at 1 for the load of the read data. It survives,
because it only changes ``ahb_rdata`` in the data phase of an ERROR response,
where AHB-Lite and the Interface document leave the read data undefined. The
same draw leaves mutant 107, on ``ahb_write`` in the same branch, for the same
reason. Both stay listed here as survivors of that draw.

1.1 GHz speed grade
-------------------

The grade's bench is the two-lane bench with the ID register's patch and one
more, ``eco/tb_render_engine_1100.patch``, which ``make TOP=render_engine_1100
grade-sources`` applies to a copy in ``build/eco_1100/tb``. The grade's design
file ``designs/render_engine_1100.json`` names that copy and the models of the
two tie cells in ``eco/sim``, which the metal revision wrapper instantiates.
The patch:

- checks every ID field at the grade's values, speed grade 1 in bits 19:16
  and bits 31:20 zero included, wherever the ID patch reads ID, and takes the
  expected metal revision from ``+id_revision`` (0 by default);
- runs ``clk`` at 0.909 ns (454 and 455 ps halves, so that edges stay on whole
  picoseconds) and ``hclk`` at its own 4.0 ns, where the released bench derives
  ``hclk`` from the core period (Design review, G1). Both periods are printed
  at the start and can be changed with ``+period_ns`` and ``+hclk_period_ns``.
  4,000 and 909 ps share no factor, so ``hclk`` edges meet every phase of
  ``clk``, and the seed sets the start offset;
- keeps the tile period bound of 11,520 cycles;
- adds the run ``ready_stop_window``.

``ready_stop_window`` drops ``image_out_ready`` at each offset of the stop
window: 102 steps over four tiles, of 1 to 3 cycles and of 10 and 20, starting
0 to 3 edges after a beat was offered, and it holds the first beat of tiles 1
to 3 for 1, 2 and 3 edges. A model at the ports applies the Interface
document's hold rule and must agree with ``image_out_valid`` at every edge. The
run also checks that no beat is lost or repeated, that no more than three are
held, and every image bit for bit.

The drain offers one beat every eight cycles, and the stall is registered one
edge after ``image_out_ready`` falls, so the skid buffer never holds a second
beat in any run: the run requires states 0 and 1 and prints the counts of 2
and 3, which are zero. The full ring, and a push into the next head's place,
are reached only by the output stage's own test (``make
check-grade-output-stage``), which compares the grade's output stage with the
released one, cycle by cycle, on the same random traffic, over 200,000 cycles
a seed, with the drain's beats and with a testbench that forces pushes into a
full ring. Three bad copies must end in a mismatch: the output register loaded
a cycle late, clocked only on a push, and the push into the next head left out.

All 11 runs of the design file pass on the grade's RTL, in the four-state
simulator (``make check-bench-1100``, 1.3 to 3.1 s a run) and in sign-off's
bench check. The tile period is the two-lane block's, 10,870 cycles sustained
and ``FIGURE tile_cycles 10871`` between the first two images, since no stage
was added inside a lane.

Sign-off's function checks of the grade: lines 98.9% (728 of 736) and
branches 99.2% (350 of 353), mutants 28 of 30 and 17 of 20, with the released
block's survivors (0, 24, 98, 100, 106) in unchanged files, whose unit tests
and proofs still pass. The one new branch that the bench leaves is the push
into the next head in the cycle of a pop, which the output stage's test
covers. Three faults in the grade's changes are sign-off faults of
``render_engine_1100`` (``tests/faults/grade_*.patch``): the port showing the
output register a cycle late, speed grade 0, and the revision bits inverted.
The bench must catch each. A fourth fault, the output register keeping the
held entry when a beat is taken, passed the whole bench in a trial sign-off
(``--only lock,design,bench,faults``): with one beat at most in the skid
buffer, a taken beat always leaves it empty, and the next push writes the new
head directly, so the taken-entry select never reaches the port in the block.
Only the output stage's own test, which forces a full ring, catches it, and it
is listed here rather than planted in sign-off.

Seen failing on bad copies of the grade's RTL: the output register a cycle
late fails ``ready_stop_window``, ``random_ready`` and ``hold_phases``; a stall
taken only once two beats wait fails ``ready_stop_window`` alone; a speed grade
of 0 fails ``registers`` and ``sustained``. A datapath that stops one cycle
later than specified passes every run, because the late stop is matched by a
late restart and stays inside the three-cycle window, so the ports cannot show
it; that difference is left to the stop's specification and is not checked.

Compact block
-------------

The compact block's bench is the two-lane bench with the ID register's patch
and one more, ``eco/tb_render_engine_compact.patch``, which ``make
TOP=render_engine_compact compact-sources`` applies to a copy in
``build/eco_compact/tb``. The compact design file
``designs/render_engine_compact.json`` names that copy, the compact RTL copies,
the top ``eco/render_engine_compact.sv`` and the models of the two tie cells
in ``eco/sim``. The patch instantiates ``render_engine_compact`` and checks
every ID field wherever the ID patch reads ID: two lanes, metal revision from
``+id_revision`` (0 by default), release 1.7, speed grade 0, outline variant
1 in bits 23:20 and bits 31:24 zero. It keeps the tile period bound of 11,520
cycles and the released bench's clocks. ``make check-compact-patches``
applies both compact patches exactly on the ID register's copies and shows
each failing on the released sources, and checks the ID value that the RTL
patch's concatenation gives, field by field.

All 10 runs of the design file pass on the compact RTL in the four-state
simulator (``make check-bench-compact``) and in sign-off's bench check, bit
for bit against the model. The tile period is the two-lane block's, 10,870
cycles sustained and ``FIGURE tile_cycles 10871`` between the first two
images, since the compact block changes no RTL beyond the ID value and the
revision ties.

Sign-off's function checks of the compact block (record ``release_1_7``):
lines 99.17% (716 of 722) and branches 99.41% (338 of 340), mutants 27 of 30
and 15 of 20. The coverage figures equal the two-lane ID configuration's; the
branches left are the register interface's refusal of a queued kernel access
at a core reset and the kernel port's stop branch. The compact block's draw is not the
two-lane draw, because its design file adds the top and the tie wrapper, and
eight mutants survive the bench. Each has a unit kill in
``tests/mutants/run.sh`` or a proof, keyed ``compact_N`` in
``tests/mutants/mutate.py``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - survivor
     - answer
     - why the bench cannot see it
   * - 14, ``mask_spectrum``: ``mask_valid`` cleared during a hold (the
       three-lane draw's 15)
     - ``mask_spectrum_tb`` with holds, 2,049 wrong samples of 2,341
     - no hold during a broadcast
   * - 26, ``output_stage``: the drain's ``phase`` stuck at 0 (three-lane 30)
     - ``core_tb`` at two lanes, whose macro access count finds three
       accesses in four cycles of the accumulator
     - Only the accumulator's access rate changes; every beat still leaves in
       order.
   * - 29, ``fft_butterfly_stage`` (lane 1, stage 4): bit 12 of the
       saturating negation's comparison stuck at 0 on the inverse rotation,
       so that -4,096 is taken for -8,192 and negated to 8,191
     - ``butterfly_rotate_tb``: a forward and an inverse group of equal
       samples with -4,096 in the rotated part, whose outputs must take only
       the stage's values; the mutant gives 4,096 where 2,048 is due, 64 wrong
       outputs
     - No image brings exactly -4,096 to lane 1's fourth stage on a rotated
       sample.
   * - 90, ``output_stage``: the rounding flag loaded in every cycle
       (three-lane 90)
     - ``core_tb +fabric_reset`` at two lanes, all 144 beats wrong
     - The bench's ``fabric_reset`` run renders a case whose shift is 0.
   * - 93, ``detect_accumulate``: a slot tag moves during a hold, modelled
       at the last stage as the three-lane draw's 93
     - ``accumulator_range_tb`` with holds, 587 of 1,024 sums wrong
     - no hold while the detect pipeline works
   * - 97, ``fft_twiddle`` (lane 1, second twiddle): ``inverse`` never loads
       (three-lane 97)
     - ``fft_pipeline_tb``, 5,421 wrong cycles
     - Lane 1 runs only inverse groups, and the mutant check starts every
       register at 1.
   * - 104, ``ahb_registers``: a kernel access admitted while ``core_reset``
       is 1 (three-lane 106; the ID patch leaves the line as it is)
     - ``ahb_registers_tb``, case "core reset seen while stopped is still
       high"
     - No bench access falls in the cycle or two between ``core_reset``
       crossing and ``stopped`` falling.
   * - 105, ``detect_accumulate``: the clock gate of stage 4 always enabled
       (three-lane 107)
     - proved invisible where stage 5 reads stage 4, at two lanes with
       ``test_mode`` low (``make check-survivor-105-proof-compact``, 22 s)
     - Stage 5 reads stage 4 only after a load that ``active[3]`` allowed.

The pairs with the three-lane draw are read from sign-off's description of
each mutant (file, line, statement and the stuck value), and each kill runs
the mutant as ``tests/mutants/mutate.py`` writes it, not sign-off's own
netlist mutant. The test command runs the kills and the proof, which
``make check-survivor-104-proof-compact`` runs as well under the survivor's
earlier number.
Three faults in the compact block's changes are sign-off faults of
``render_engine_compact`` (``tests/faults/compact_*.patch``): outline variant
0 as in the released blocks, release 1.6 in bits 15:8, and revision bit 2
wired to the tie-high cell. The bench must catch each, and it did.

On the hand-off netlist, ``make compact-netlist-id`` runs the compact bench's
``registers`` run at gate level with zero delay: it reads 0x0010_1702, every
field checked, after reset, after ID and STATUS reads, after a write of all
ones and after byte and halfword accesses. It then moves the one reader pin of
revision bit 0 from its tie-low net to the wrapper's tie-high net on a copy of
the netlist, as the grade's revision step does: the copy reads 0x0010_1712
with revision 1 expected, and fails with revision 0 expected, on the revision
field alone (record ``release_1_7``)::

    pass hand-off, revision 0: passed in 681 s
    pass step, revision 1: passed in 660 s
    pass step, revision 0: failed as expected in 455 s

The step ran on the hand-off netlist of the release run's build folder, whose
DEF has the run's SHA-256, at the commit that adds it. Five errors, each the
revision field of one of the five ID reads, ended the failing run.

Limits
------

Scan is not exercised. ``scan_en``, ``test_mode`` and ``scan_in`` are held at
0 in every run. The hold phases are counted from the drain's beats, which is
the only clock of the slot that the ports show. The bench checks that STATUS
reaches its value within a few reads, and not the two to three ``hclk``
cycles of each field's lag.

The ordering of enable, the fabric reset and the shadow copy has these gaps:

- In ``enable_toggle`` every phase took the first beat in the short enable
  and every eigenvalue write got OKAY, so the run never checks a tile taken
  only after the second enable rise, and the branch of its check for a write
  answered ERROR is never reached.
- The simulations are zero-delay, so a synchronizer's latency in ``clk``
  edges never varies with the phase of ``hclk``. In every phase of
  ``enable_toggle`` the first beat came at the fourth ``clk`` edge after the
  enable write. A first stage that settles late, which makes a crossing take
  three edges, is not exercised, and no run asserts ``hresetn`` inside a
  setup window.
- The top-level bench never makes a shadow copy wait for a held tile. Only
  the ordering runs of the bring-up testbench reach the deferred copy.
- The reset reach check reads Yosys's elaboration of the RTL, not the
  synthesized netlist, so a load enable that synthesis built from
  ``hresetn`` would pass unseen.
