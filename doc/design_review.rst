Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: ordinary operation, limits, errors and mode changes,
and the budgets. A second review of the plan added three cases on the hold and
the register interface, and a review of the frozen RTL added two on the core
reset, and a third from a review prompted by a formal probe of a surviving
mutant. Rows P1 to P3 are the RTL changes of release 1.1, each made for a
figure of sign-off's power report of release 1.0 (the Power section of the
Implementation document), and P4 is the change of release 1.2, made for the
equivalence report. Rows S7 to S10 are changes of the shared RTL from which
every level is laid out. S7 keeps the fabric reset out of a load enable, and
S8 to S10 order the shadow copy and ``stopped`` against a tile's first beat.
Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the bench run or flow step that
covers it. Bench runs are those of ``tb/tb_render_engine.sv``, named
as in the Verification document, and bring-up runs those of the core's unit
testbench (``tests/unit/core/run.sh``), at two and three lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The FFT emits bit-reversed indices. A 4x4 transpose ahead of the corner
       turn would pack columns b, b+16, b+8, b+24 into one word, so every mask
       word would mix in-band and out-of-band bins, the band would take 128
       words and four kernels 512 words of a 256-word bank.
     - Words are written as they emerge (four transforms at one index) and the
       transpose sits on the corner turn's read side, which reads indices 4m
       to 4m+3. A kernel takes 64 words.
     - Bit-exact comparison with the model in every run; ``sustained``
       measures the tile period.
   * - R2
     - high
     - Ready falls while a word is being read. The read-data register is held
       but the macro is still clocked, so the next access replaces the word
       that was in flight.
     - Superseded by S1: the hold also stops each macro's clock, so a held
       macro performs no access and its read data stays valid.
     - ``random_ready``; ``hold_phases`` with ready falling on each cycle of
       the four-cycle slot and during the drain.
   * - R3
     - high
     - ``tile_in_ready`` is loaded before a hold, so a beat taken in the first
       held cycle would be lost if the input register were frozen.
     - The tile port, its holding register and the write side of the
       ping-pong are never held.
     - ``random_ready`` with tiles arriving during the drain; ``hold_phases``.
   * - R4
     - high
     - With ``rst_n`` low and ``hresetn`` high, a STATUS read or kernel access
       waits for a core acknowledge that never comes, so the bus hangs for the
       whole reset.
     - STATUS is served in the ``hclk`` domain from synchronized flags and a
       Gray-coded count. Kernel accesses get ERROR during a core reset, and one
       in flight ends with ERROR when the core-reset flag rises.
     - ``core_reset``; ``registers``.
   * - R5
     - high
     - ``hresetn`` rises and the master issues a write in the first cycle. A
       register interface still held by a reset synchronizer would drop it and
       answer OKAY.
     - ``hresetn`` is synchronous to ``hclk`` and resets the register
       interface directly. Only copies into the ``clk`` domain are
       synchronized.
     - ``fabric_reset`` with an access in the first cycle after release.
   * - R6
     - high
     - ``rst_n`` falls mid-tile while ``tile_in_ready`` stays high until the next
       edge. A beat is taken and lost, and with no framing every later tile is
       out of step.
     - ``rst_n`` forces ``tile_in_ready`` and ``image_out_valid`` low at once.
       A core reset drops tiles in flight, and both stream partners restart
       their tiles with it, as the Integration document says.
     - ``core_reset`` in mid-traffic, with a beat offered in the first cycle
       after release.
   * - R7
     - medium
     - The 256x128 has no write mask, so writing bin 0 and then bin 1 of a
       kernel leaves only bin 1 in the word.
     - A kernel write reads the word, replaces one slot and writes it back. The
       project's macro models store writes exactly, where the kit's OR them.
     - ``registers`` writes bins in random order and reads them back; every
       render uses kernels loaded this way.
   * - R8
     - medium
     - The tile input would write two 32-bit words per beat into a
       single-port 256x32 that takes one write a cycle.
     - The tile input takes at most one beat every second cycle (256 cycles a
       tile).
     - ``sustained`` with input always valid checks the rate at the port.
   * - R9
     - medium
     - An accumulator word holds four rows of one column, so one read per beat
       cannot give raster order.
     - The drain reads four words per beat and takes one row from each: 576
       reads inside the next tile's forward round.
     - Bit-exact raster order in every run; an RTL assertion that the drain
       ends before the next tile's first accumulator write.
   * - R10
     - high
     - Every butterfly stage halves, so an open-field tile with a unit DC
       kernel renders a field of 8 and an intensity of 64. Edges show errors
       of several percent against floating point.
     - None in the design: the halving is the required arithmetic. Kernels are
       scaled to unit DC response, the Specification states the range, and the
       README gives the error.
     - The model's accuracy report on open-field, edge and line-space tiles.
   * - R11
     - medium
     - The sign-off power check adds the specified macro power to the fakeram
       Liberty's own, so the macros would count about 33 mW instead of 10.
     - The sign-off configuration names build-time copies of the kit Liberty
       without internal power and leakage.
     - The sign-off power and IR-drop checks.
   * - R12
     - medium
     - At three lanes a third band of upright 84 um macros needs a core about
       262 um tall, missing either 52% or 1.5:1.
     - A third lane's macros stand on the centre line east of the mask
       spectrum. The design is built at two lanes, chosen from the first
       synthesis.
     - The floorplan check.
   * - R13
     - medium
     - The locked ceiling of 100,000 cells lets the size check pass at up to
       150,000 synthesized cells, three times the plan.
     - None in the limits. The README tracks synthesized and placed cells
       against 50,000 from the first synthesis.
     - The run table in ``runs/``.
   * - R14
     - low
     - ``re = im = -8192`` gives an intensity of ``2^27``, which wraps in 27
       bits.
     - Intensity is carried in 28 bits.
     - A model test at the extreme value. The field at the detector cannot
       exceed about 8 from the ports, so no bench run reaches it.
   * - S1
     - high
     - A corner turn reads word A and a write to word B follows. Edge 2 is
       held, so the read-data register keeps its old value and the input
       register keeps B, but the macro is still clocked and performs B. At
       edge 3 the read-data register captures what B left, not A. Back-to-back
       drain reads fail in the same way.
     - Each SRAM wrapper gates its macro's clock with the hold that stops its
       input and read-data registers. The tile buffer being filled takes no
       hold.
     - ``hold_phases`` and ``random_ready``, bit-exact.
   * - S2
     - high
     - Enable is cleared while the core, still seeing it high, takes a tile's
       first beat. Busy has not yet crossed into ``hclk``, so a kernel write in
       the next cycles is accepted and the tile renders with a partly changed
       kernel.
     - The core returns a synchronized ``stopped`` flag, reset to 0 on the
       ``hclk`` side. It is high only when the core holds no tile, counting a
       tile from the edge of its first beat, and sees enable low in the
       one-cycle view that also gates the tile buffer's ready (S10).
       Protected accesses need enable 0 and ``stopped`` 1. The core checks
       again that it is stopped when it takes a kernel request and answers
       ERROR otherwise, so a stale flag cannot let a kernel access meet a
       tile.
     - ``registers``: disable right after a first beat, then a kernel write;
       the bring-up runs ``stop_race``.
   * - S3
     - high
     - A fabric reset during a kernel write clears the request, address and
       data registers while the core is between the read and the write-back of
       its read-merge-write, so the merged word of kernel 4 is stored over
       kernel 0.
     - The command, address and data registers have no reset, and the request
       is reset only with the core. A taken access finishes with the word it
       was given. After ``hresetn`` a new kernel access waits until the old
       handshake is idle.
     - ``fabric_reset`` with a reset during a kernel write and a read-back of
       every kernel word.
   * - S4
     - high
     - ``rst_n`` falls inside the setup window of an ``hclk`` edge while a
       kernel access is in its wait states. The reset synchronizer's output
       falls at once and is read as data by the bus state, the response and
       read-data registers, the request and STATUS. Some of them take the
       reset at that edge and some at the next, so ``ahb_resp`` can go high
       with ``ahb_readyout`` high for one cycle, and any of them can go
       metastable and drive a bus output late.
     - The reset synchronizer's output passes a two-stage synchronizer, and
       only that copy is read by the bus logic. The reset synchronizer keeps
       its asynchronous clear, so a pulse of any width is caught. STATUS
       masks the tile count with the same copy, and the core clears the count
       only after that copy has been sampled high.
     - ``reset_phases``: ``rst_n`` falls at several phases of ``hclk``, in
       each phase of a kernel read and write and during a STATUS read, and
       every response is checked to be a one-cycle OKAY or a two-cycle ERROR.
   * - S5
     - high
     - The same pattern on ``clk``. Every core register takes the reset
       synchronously from the reset synchronizer's output, which falls
       without an edge, so the registers that feed the macros' inputs, the
       stream ports, the acknowledge and the error flag of a kernel access
       can take the reset at different edges or go metastable. A kernel bank
       can then take a write with a part-reset address, and an access can be
       answered OKAY after the core cleared its error flag.
     - A two-stage synchronizer retimes the core reset, so every core
       register takes it on an edge. The error flag has no reset and keeps
       the answer while the acknowledge crosses. ``tile_in_ready`` and
       ``image_out_valid`` still fall with ``rst_n`` at once, which acts as a
       reset of the stream partners that share it, and a third release stage
       holds them low until the retimed reset has been applied.
     - ``core_reset`` with ``rst_n`` pulses of two cycles, ``reset_phases``,
       and the register-interface unit test.
   * - S6
     - low
     - The register interface's copy of the kernel acknowledge was cleared by
       ``core_reset``. When ``core_reset`` falls, the copy reads 0 for two
       cycles whatever the core's acknowledge is, so a new handshake could
       start while the core still held an answer. At the specified 4:1 clocks
       the core has let every answer go long before ``core_reset`` falls, so
       this needs ``hclk`` faster against ``clk`` than specified. It was
       found in a review prompted by a bounded check of a surviving mutant;
       the check's own trace needs ``hclk`` faster than ``clk`` and does not
       involve the copy.
     - The acknowledge copy takes no reset and follows the core's
       acknowledge at any clock ratio.
     - ``reset_phases``, ``core_reset`` and the register-interface unit test;
       the proof of mutant 100 in the Verification document, which holds for
       the RTL before and after the change.
   * - P1
     - medium
     - Every FFT delay line shifted all its entries on every cycle. The five
       stages of a lane hold 124 entries of 28 bits, and each of those 6,944
       registers took every clock edge, since the stage gates pass every edge
       on the sustained workload. Release 1.0's power report gives them
       9.72 mW of register power, with the clock tree below the stage gates on
       top, in a total of 34.70 mW.
     - Each delay line is a head register and a ring of ``DELAY - 1`` entries
       with a write pointer. Every entry has its own clock gate, so one entry
       of 28 bits is written a cycle, and the entry under the pointer moves to
       the head on the edge that overwrites it. The latency and the stop on a
       hold are unchanged. Run ``power_delay_line``: registers 15.78 to
       7.67 mW, clock network 7.70 to 5.70 mW, combinational logic 1.22 to
       1.67 mW for the read multiplexers, total 34.70 to 25.06 mW.
     - Every bench run, bit-exact; the FFT unit test; the equivalence of the
       final netlist; sign-off's power check.
   * - P2
     - medium
     - Each SRAM wrapper loaded its write-data and read-data registers on
       every running edge, held only during a hold by a multiplexer, although
       a macro writes or reads on at most 6.5% of the edges of the sustained
       workload. In release 1.0 those 1,616 registers hung on the ungated
       tree and drew 2.00 mW.
     - The write data is loaded through a clock gate only for a write, which
       the macro alone reads, and the read data only on the first running
       edge after a read, since the macro's output changes only on a read.
       Run ``power_sram_wrapper``, against ``power_delay_line``: registers
       7.67 to 5.71 mW, clock network 5.70 to 5.11 mW, total 25.06 to
       22.46 mW.
     - Every bench run, bit-exact, with ``hold_phases`` and ``random_ready``
       holding reads in flight; the core unit test; the equivalence of the
       final netlist; sign-off's power check.
   * - P3
     - low
     - The kernel multiplier's operand registers load only for a valid bin,
       19.7% of the edges of the sustained workload, but its three product
       stages, 198 registers a lane, took every edge on the ungated tree and
       reloaded the products of unchanged operands. In run
       ``power_sram_wrapper`` they drew 0.25 mW a lane, with the clock leaves
       that fed them on top.
     - Each stage of ``complex_multiplier`` has its own clock gate. The
       kernel multiplier enables a stage only when the valid tag of its input
       is set, and the FFT's twiddle multipliers enable every stage with the
       pipeline's advance, as before. Run ``power_kernel_multiplier``, against
       ``power_sram_wrapper``: registers 5.71 to 5.32 mW, clock network 5.11
       to 4.44 mW, total 22.46 to 21.40 mW.
     - Every bench run, bit-exact; the multiplier's unit and clamp tests;
       the equivalence of the final netlist; sign-off's power check.
   * - P4
     - low
     - Each FFT delay line's ring has DELAY-1 entries (63, 31, 15, 7 or 3),
       so its pointer has one code that no reset or step reaches, and the
       read multiplexer read an x there. The equivalence check of the
       release 1.1 netlist ended without an answer after 1,200 s unless it
       took the RTL's x as any value, and with that setting an x anywhere
       else in the RTL would pass unseen.
     - The unreached code reads the last entry, its neighbour in the
       multiplexer, so the read is defined at every code. The function is
       unchanged, since the pointer never takes that code.
     - Every bench run, bit-exact; the FFT unit test; the equivalence of the
       final netlist with the RTL's x kept.
   * - S7
     - high
     - ``hresetn`` falls inside the setup window of the ``hclk`` edge at which
       a queued kernel write leaves the queue. ``hresetn`` was a term of the
       load enable of the request and the 40 command bits, which take no
       fabric reset, so some of them could load the queued command at that
       edge while others kept the old one or went metastable, and the core
       could write a word into the wrong kernel or bin, or a wrong value.
     - ``hresetn`` is no longer a term of that load enable and reaches the bus
       registers only through their synchronous reset. An access that leaves
       the queue at the edge that takes the reset starts there with its own
       command, and no request rises at a later edge of the reset.
     - ``make check-reset-enables`` on every level's sources; the register
       interface unit test, whose queue sweep holds ``hresetn`` low for one
       edge and for three and whose handshake monitor lets a request rise
       only at the first edge of a fabric reset
   * - S8
     - high
     - CONTROL is written 1, then 0, then two eigenvalues and 1 again, back to
       back, while a tile waits at the input. The core takes the tile's first
       beat in the short enable, and the eigenvalue writes get OKAY because
       the register interface's copy of ``stopped`` still shows the engine
       stopped. At the second enable rise the core copied the shadows again
       while it held the tile, so the tile in flight rendered with the new
       values.
     - The core copies the shadows only while it holds no tile. A copy that
       falls due while tiles are held waits until they have left, and no
       first beat is taken until it is made (``config_stale`` and
       ``tile_open``, which gates the tile buffer's ready). With enable held
       at 1 nothing waits, and the tile period is unchanged.
     - The bring-up runs ``enable_toggle``: the toggle at eight ``hclk``
       phases, the held tile compared with the model's image for the values
       before the toggle and the next tile with the image for the writes that
       got OKAY.
   * - S9
     - high
     - ``hresetn`` falls while a tile renders, and CONTROL is written 1 at
       once after the release. The reset returned ``OUTPUT_SHIFT`` and the
       eigenvalues to 0, and the core, seeing enable fall and rise, copied
       them while it held the tile, so the tile left as an all-zero image or
       as one mixed from its own and the reset values.
     - The deferred copy of S8. The tile keeps the configuration that it was
       taken with, and the next tile waits for the copy of the values written
       after the reset.
     - The bring-up runs ``reset_enable``: resets of two to four ``hclk``
       cycles at six points of a tile, from its input to its image, each
       followed by CONTROL 1 within three cycles of the release. The tile must
       leave with its own eigenvalues and ``OUTPUT_SHIFT``.
   * - S10
     - high
     - CONTROL is written 0 while a tile's first beat is offered. The tile
       buffer's ready follows the core's enable of the cycle before, so a
       first beat can be taken in the cycle after the core sees enable low.
       ``stopped`` read the busy flag, which counts a tile two edges after its
       first beat, so it pulsed high while the tile was taken. A STATUS read
       could then show busy 1 and stopped 1, and a protected write could get
       OKAY while the core held the tile.
     - ``stopped`` uses the core's one-cycle view of enable
       (``enable_previous``), the one that the tile buffer's ready follows,
       and counts a tile from the edge of its first beat.
     - The bring-up runs ``stop_race``: ``tile_in_valid`` rises at every
       ``clk`` edge from two before to six after the edge that ends a CONTROL
       write of 0, and STATUS is read in every cycle among eigenvalue writes.
       ``stopped`` must never read 1, and no write may get OKAY, while a tile
       is held.

Three-lane derivative
---------------------

The three-lane derivative, ``render_engine_l3``, was reviewed against the
requirements and the released two-lane block in one part, covering
operation, limits and mode changes, and the budgets. It found one serious
fault, D1. Row R12 is the plan's row worked again at three lanes. Row F1 is a
change of the derivative's flow, made for a figure of its first layout. Rows
R13 and R14 are RTL changes that only ``LANES`` = 3 reaches, each made for a
failing run of the derivative. Bench
runs are those of the derivative's bench (``tb/tb_render_engine_l3.sv``),
which is the two-lane bench with only the module under test and the
tile-period limit changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - Energy per tile was to be sign-off's power times the tile period, but
       that power averages the whole sustained run, and about 46% of it (57
       of 125 us) is the kernel load with the datapath idle. The two-lane
       baseline of 232 nJ then understates a rendered tile (about 268 nJ
       estimated), and a derivative whose tile costs about 291 nJ would pass
       a bound of 260 nJ, because rendering takes a smaller share of its run.
     - Power is taken over the steady window of the sustained run
       (``steady_from_ns`` to ``steady_to_ns``) at both levels, and energy
       per tile is that power times the tile period. On release 1.2's layout
       the two-lane block draws 23.69 mW over the window, against 21.375 mW
       over the whole run, so a tile takes 23.69 mW x 10,871 ns = 257.5 nJ
       (run ``power_window``). The derivative may take at most 1.10 times
       that, 283.3 nJ, which is 32.6 mW over the window at 8,697 cycles. The
       energy bound is a sign-off goal of the derivative's configuration, and
       its 9,000-cycle tile period is in its locked limits.
     - Sign-off's power over the window at both levels. ``make
       power-window`` measures the window again apart from sign-off: it runs
       the routed netlist in the four-state simulator at zero delay over tiles
       2 to 5 of the sustained run, reads that activity with the flow's
       extraction at TT, adds the specified macro power, and fails on a
       difference over 3% from sign-off's figure or on a sign-off run that did
       not measure the window. On release 1.2's layout it gave 24.26 mW
       against 23.69 mW, +2.4%, and on the derivative's release layout
       (record ``release_1_3``) 31.59 mW against 30.84 mW, +2.4% (record
       ``power_window``). On that layout sign-off's energy goal passes at
       268.2 nJ against 283.3 nJ.
   * - R12
     - medium
     - At three lanes a third band of upright 84 um macros needs a core about
       262 um tall, missing either 52% or 1.5:1.
     - Lane 2's corner turn and kernel bank stand on the centre line east of
       the mask spectrum, clear in x of the north and south macros, in the
       band of about 44.7 um that a near-square core (212.976 x 212.760 um
       at 52.0%) leaves between them.
     - The floorplan check at the derivative's level,
       ``python3 scripts/check_floorplan.py --level render_engine_l3``, which
       fails when lane 2's macros leave the centre line or overlap the north
       or south macros in x.
   * - F1
     - medium
     - With each SRAM's clock gate moved two buffer levels up the tree, as at
       two lanes, the derivative's larger tree clocked the macros only 15 to
       27 ps ahead of their write-data registers at FF. The hold repair put
       839 hold cells at the macros' inputs, 1,190 in all.
     - The derivative's flow moves each SRAM's clock gate three levels up
       (``flow/level_render_engine_l3.tcl``). The hold cells at the macros'
       inputs fell to 66, 714 in all.
     - The hold cell classes of the final DEF; record ``l3_first_layout``.
   * - R13
     - medium
     - The kernel access keeps the selected lane in two bits at three lanes,
       and its read-data multiplexer read an x at the fourth code. The
       equivalence check of the derivative's placed netlist with the RTL's x
       kept ended without an answer after 1,200 s.
     - The fourth code reads the last lane, so the read is defined at every
       code. The lane number comes from ``k mod 3`` and never takes that
       code, and at two lanes the multiplexer is unchanged.
     - The equivalence of the derivative's netlists with the RTL's x kept;
       the two-lane synthesized netlist equal to release 1.2's.
   * - R14
     - medium
     - Lanes with no work kept running at three lanes: lanes 1 and 2 through
       the forward round and lane 2 through the last inverse round, where it
       has no kernel. Their clock and register power put the derivative's
       energy per tile at 34.006 mW x 8,697 ns = 295.8 nJ over the steady
       window (run ``l3_skew_20``), 4.4% over the goal of 283.3 nJ.
     - The sequencer holds such a lane through the image port's registered
       stall copies, 255 cycles after the round starts and until the next
       round that has its kernel, and neither the mask spectrum nor a pass-2
       start reaches it (Specification, Three-lane derivative, Schedule). At
       two lanes no lane is held. The energy fell to 31.071 mW x 8,697 ns =
       270.2 nJ (run ``l3_lane_hold``), with the tile period and output
       unchanged.
     - All ten runs of the derivative's bench, bit-exact; the three-lane core
       unit test's checks of the hold; sign-off's power over the window and
       the energy goal.

The review also checked these and found them sound: the kernel placement
(lanes 0 and 1 bank kernels 0, 3 and 6 and 1, 4 and 7, lane 2 banks 2 and 5);
the absent ninth kernel, zeroed by its eigenvalue; the
30-bit lane sum; the spectrum broadcast and the copies of the registered
ready, each within a cycle at the expected distances; the skid buffer's peak
of two beats; resets, enable falling and kernel loads, which depend on the
lane count only through ``k mod 3`` and ``k div 3``; the sustained tile
period of 4 x 2,174 = 8,696 cycles, with 8,697 between the first two images
of a run; the outline at 52% with a near-square core; M7
capacity; static IR drop of about 1%; and the SLVT share. Routed congestion at
lane 2's macro columns and a bump map for the larger die were not checked.

Spare cells and metal-only changes
----------------------------------

The spare cells of release 1.4 and the metal-only change of release 1.5, the
ID register, were reviewed against the requirements, the released layouts
and flow, and sign-off's frozen, equivalence and constraint checks, in one
part covering operation, limits and mode changes, and the budgets. It found
three serious faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Two spare flip-flops a module, about 80 at two lanes, with their
       clocks tied off are unclocked registers. The flow's constraint check
       stops at global placement, sign-off's constraint check fails in every
       mode with nothing to allow them by, the chain stitcher stops on a flop
       clocked from neither clock, and the floorplan check finds scan flops
       outside the chains. Clocked from ``clk`` they would draw about
       0.08 mW, where the two-lane power goal leaves 0.03 mW.
     - No spare flip-flops. A change that needs a new register is not
       metal-only, and the Implementation document says so.
     - Sign-off's constraint and structure checks on the spare ECO's
       databases (record ``release_1_4``); the spare check's count of spares
       by type (``make check-spares``).
   * - E2
     - high
     - Spares fixed before global placement re-implement both signed-off
       blocks, with a new placement, tree and repair. The two-lane block's
       margins are small (23.69 mW against a goal of 23.72 mW, 380 hold cells
       against 400, hold +4.4 ps against +4 ps), and tree settings alone have
       moved the hold cells from 544 to 2,485 and the power by 0.9 mW on one
       placement. It also edits the layout scripts of released designs, which
       an ECO keeps as they are.
     - The spares go in as an ECO on each released database of release 1.3:
       filler out near each grid point, a module in, its ties routed and the
       gaps filled again, under a frozen table that keeps the placement,
       clock tree, pins, pin order and outline. Exceptions were allowed only
       for the spares, their ties and the replaced filler, and none was
       needed, because sign-off's frozen check sees added cells and removed
       filler as no change of those kinds. Timing and power move only by the
       ties' wiring, the wires that the ties push aside and the spares'
       leakage.
     - Sign-off of ``render_engine_spares`` and ``render_engine_l3_spares``
       with the frozen table and the released goals; hold cell counts equal
       to release 1.3's (records ``spare_eco`` and ``release_1_4``).
   * - E3
     - medium
     - The ID register's new paths were given a whole ``hclk`` cycle, but
       they decode ``ahb_addr``, which arrives 1.8 ns into the 4 ns cycle,
       so they have about 2 ns less 120 ps of uncertainty. At FF they start
       with no input delay, the block already pads its bus inputs with hold
       cells, and a metal-only change can add none.
     - The paths are budgeted from the port. The paper mapping gives each
       new path's setup at SS and hold at FF, and the spare buffers beside
       the register interface are the only hold padding. On the release
       layouts the new paths keep at least +1,324 ps of setup and +6.5 ps
       of hold, so none needs padding (run ``id_register_map``).
     - The ID register budget in the Implementation document and the
       routed layouts' own paths (``make id-paths``: at least +1,354 ps of
       setup and +49.9 ps of hold from the bus ports); sign-off of
       ``render_engine_id`` and ``render_engine_l3_id`` (record
       ``release_1_5``).

The review also checked these and found them sound: the spares' area, about
0.3 points of starting utilization at either level; the SLVT share, at most
14.7% even if every spare were SLVT; the hold cell check, which counts only
hold cells; ASAP7's lack of antenna rules for the ECO's routes; the M7
stripes, which stay obstructed in the database and open in the LEF; offset
0x000C, which is unmapped and already answers a write with ERROR, so that
only the read decode, the error qualifier and the read data change and no
register is added; tie cells with about 20 loads each and no fanout limit;
the frozen table's kinds and exceptions; and a byte-equal rebuild of a
released database, which release 1.3 showed for the two-lane block.

ID register change
------------------

The ID register of release 1.5 was reviewed once more, by a reviewer new to
it, given the requirements, the register map of the Interface document, the
RTL patch, the ECO plan and script, and the routed ECO netlists. The review
reported only faults shown by a failing case, each run as a simulation of its
own bench (not part of the repository) on the patched RTL in the four-state
simulator and in Verilator, and on both ECO netlists with the kit's cell
models, at both levels and three seeds. It found one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - I1
     - low
     - ``hresetn`` falls 0.1 ns after the rising ``hclk`` edge that starts
       the data phase of an ID read or write. The Interface document said
       that every data phase answers OKAY with read data 0 while
       ``hresetn`` is low, but the read still returns the ID value and the
       write its first ERROR cycle until the next edge, at both levels, in
       the RTL and in both ECO netlists.
     - The design is right: the register interface takes ``hresetn`` at a
       rising ``hclk`` edge, and a master in reset ignores the response.
       The Interface document now says that the data phase under way keeps
       its response until that edge, and the Resets table agrees.
     - The patched bench's ``fabric_reset`` run, which drops ``hresetn`` in
       the data phase of an ID read and expects the read to keep its value
       and the reads after it OKAY with 0 (both levels, record
       ``release_1_5``); and the review's case 3e, whose bench is not part
       of the repository.

Cases that passed: writes of ID with six data values, back to back and
behind another slave's wait states, each the two-cycle ERROR with every
register unchanged; ID and STATUS read back to back in both orders, and ID in
the data phase of a CONTROL write; ``hresetn`` falling in the address phase
and in the data phase of ID reads and writes; ID reads in the first ``hclk``
cycle after ``hresetn`` and while ``rst_n`` holds the core in reset; the 16
addresses one bit away from 0x000C, misaligned and narrow accesses, and 600
random transfers, each with its own response and none returning the ID value;
and the revision step, with the four revision ties moved in copies of the ECO
netlists for revisions 1, 2, 4, 8 and 15, each reading its new value. The
review's bench failed as it must on the released RTL, on an RTL that decodes
only ``ahb_addr[7:0]``, on one that accepts writes of ID, on one that
ignores ``ahb_ready``, on the release 1.4 netlist and on a netlist of another
revision. Scan mode and the new paths' delays were not simulated.

1.1 GHz speed grade
-------------------

The grade's plan was reviewed before it was built, against the requirements
and the released two-lane block, in five findings (G1 to G5). Each is given
here with the test or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - G1
     - high
     - The released bench sets ``hclk`` from the core period, so a power run
       at 0.909 ns would measure the fabric at 274 MHz and 1.0 GHz activity
       in 1.0 ns cycles, and the fixed macro power understates the macros at
       1.1 GHz. A grade over its energy bound could pass.
     - The grade's bench patch runs ``clk`` at 0.909 ns and ``hclk`` at
       4.0 ns, energy per tile is power times tile cycles times 0.909 ns, and
       the grade's limits count the macros at 1.65 and 0.55 mW.
     - Sign-off's energy goal of ``render_engine_1100`` (record
       ``release_1_6``); the power run's log prints ``clk 0.909 ns, hclk
       4.000 ns``.
   * - G2
     - medium
     - The plan bounded the fill at 500 cycles, which the released block
       already misses.
     - The bound stands and the miss is listed. The sustained period is
       10,240 + 5G = 10,870 cycles within 11,520, and the interval between
       the first two images is one cycle longer. The grade adds no stage, so
       G stays 126 and the fill 630 cycles.
     - ``bench_tile_cycles`` at most 11,520 in the grade's sign-off (10,871),
       and the goal ``tile_fill_cycles`` at most 499, open in the pending list
       at 631; the Specification's Schedule and the README's table of
       targets.
   * - G3
     - medium
     - A fresh synthesis folds the constant ID read, so the netlist would
       hold no gate or tie pin for the metal revision bits.
     - The revision bits come from four tie-low cells in a wrapper that
       synthesis keeps (``eco/metal_revision.sv``), kept through the
       placement repair and placed in the control region (V1 below).
     - ``make grade-revision-step``: one tie pin moved on a copy of the
       grade's hand-off netlist, read back by the grade's bench at gate level
       (record ``grade_revision_step``); sign-off fault ``grade_revision``.
   * - G4
     - medium
     - ``image_out_data`` left through a three-way select of the skid
       entries, +20 ps at 0.909 ns before any other change.
     - The head beat is held in an output register that drives the port,
       with the stop and the skid buffer unchanged.
     - The port group of the path table (record ``grade_paths``) and
       sign-off's port budgets; ``ready_stop_window`` and ``random_ready``,
       bit-exact; ``make check-grade-output-stage``; sign-off fault
       ``grade_output_late``.
   * - G5
     - low
     - ID would differ between the grade and the 1.0 GHz block only in its
       release field, so a later release of both could not be told apart.
     - Speed grade in ID bits 19:16, 1 for the grade and 0 in the 1.0 GHz
       blocks; the grade reads 0x0001_1602.
     - The grade's bench reads every ID field; the Interface document's ID
       table; sign-off fault ``grade_speed``.

The grade as built was then reviewed by a reviewer new to it, given the
requirements, the grade's Specification section, the path table and the
planned RTL, constraint and flow changes. The review reported only faults shown
by a failing case, each run as a simulation of its own (not part of the
repository) in the four-state simulator, the grade's RTL beside the released
two-lane RTL with the ID patch and compared at every edge, or as timing queries
on a copy of a grade layout. It found two, both low.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - low
     - In the routed grade, only ``u_low_0`` of the four revision tie-low
       cells was left: the placement repair merged the other three into it,
       so all four readers shared one tie net, and the wrapper's tie-high,
       with no load, stood 223 um from them. A revision step would still
       read back only its bit if a reader were moved, but the specified
       one-pin step would need a long route, and the first step on that net
       alone would have set all four bits.
     - The placement stage sets the wrapper's cells ``dont_touch`` before its
       repair, and the floorplan keeps them in the control region beside the
       register interface.
     - ``make grade-revision-step`` on the hand-off netlist, which fails if
       a bit's tie net has no load of its own (record
       ``grade_revision_step``).
   * - V2
     - low
     - The Interface document's register table listed ID as lanes, metal
       revision and release, with other bits 0, so a check written from it
       fails on the grade's 0x0001_1602; its ports table gave ``clk`` as
       1.0 GHz alone.
     - The table gives the speed grade in bits 19:16, the ports table the
       grade's clock, and the opening paragraph the grade.
     - The Interface document.

Cases that passed: the grade's output port against the released one at every
edge, with ready taking all 16 four-cycle patterns across the stop window at
12 offsets, the 11 runs of the grade's bench and seeds 4 to 13 of
``random_ready`` and ``core_reset``, and an exhaustive test of the output stage
alone (all 78,125 seven-step sequences of push, ready and an ``rst_n`` fall),
which reached a full ring; every ID field around ``hresetn`` and ``rst_n``,
writes and narrow accesses; the revision step of each bit on RTL copies and on
a routed netlist; the grade's ``rst_n`` bound (409 ps to ``image_out_valid``,
met by 173 ps), the crossings at 909 ps, and 32,075 endpoints timed under the
grade's and the two-lane form of the constraints, of which only the five
``rst_n`` recovery endpoints change bound; and ``G`` and the sustained tile
period, 126 and 10,870 cycles in both RTLs, with 10,871 between the first two
images.

Compact outline
---------------

The compact block's plan was reviewed before it was built, against the
requirements, the released two-lane design and its floorplan and power
scripts, in seven findings (C1 to C7). Each is given here with the test or run
that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - C1
     - high
     - A 162.8 um die gives a 154.16 x 181.98 um core, in which the released
       synthesis starts at 61.8% and would route at about 68%, against the
       61% that any layout of the project had routed clean. The floorplan
       stopped above 55%, so the first compact run would fail before
       placement.
     - A trial first: release 1.5's netlist placed and globally routed in the
       compact core with the planned macro places, whose overflow and channel
       use set the channel widths. Utilization ceilings per level in the
       floorplan and its check: 64% at the start and under 72% placed for the
       compact block.
     - Record ``compact_trial``; the floorplan check on the compact layout
       and its failing case at 72.1% (``tests/floorplan``); routed overflow
       and DRC at sign-off.
   * - C2
     - high
     - 162.8 um is not a whole number of 12.288 um stripe periods: the 13th
       stripe is cut by the east edge, the stripes reserve 32.7% of M7 and
       leave 11.2 um free at the east end, and the floorplan check fails on
       both.
     - The die is 159.732 um wide, the widest site-grid width that holds 13
       whole stripes at a third of the tracks: 29,758 um², 83.4% of the
       released die, aspect ratio 1.166.
     - The floorplan check's M7 reservation item on the compact layout (13
       stripes, 33.3%, 8.180 um free at the east end); sign-off's die area,
       height and aspect ratio goals.
   * - C3
     - medium
     - The Integration notes give the block 1.5% of the 3% IR limit per
       rail, but the plan held the compact block only to 3%. Clipped to the
       narrower die, the bump map loses a column, and the straps nearest the
       accumulator are about 20 um from a bump.
     - The compact configuration holds 1.5% per rail as a goal and the
       Integration notes report the worst drop at the accumulator; the bump
       map keeps its pitch and is clipped to the die.
     - Sign-off's ``ir_drop_pct`` goal of ``render_engine_compact``; the
       Integration notes' IR table.
   * - C4
     - medium
     - The 68.9 um south group, centred on the die, would stand in front of
       lane 1's kernel bank and corner turn, and the middle channel that it
       should face narrows.
     - The group keeps order and pitch, centred on the middle channel, and the
       Specification names the 35 pins that face a macro and how their wires
       pass it.
     - No overflow at the south edge in the trial's global route (record
       ``compact_trial``); ``make TOP=render_engine_compact check-boundary``;
       the pin table in the Integration notes.
   * - C5
     - medium
     - The plan listed halos, buffering and sizing as area, but the floorplan
       check requires 1.0 um halos and 4.0 um pin-edge strips, and the
       released core holds about 14,100 um² of empty rows against 5,800 um²
       that the compact core gives up.
     - Halos and strips stay. The area comes from the channels' empty rows;
       cells come out only where a report shows their cause.
     - Record ``area_breakdown``; the floorplan check's keep-out items.
   * - C6
     - low
     - The budgets kept 0.03 mW of power headroom and 20 hold cells, and
       tree settings alone had moved hold cells by hundreds and power by
       0.9 mW on one placement.
     - Budgets kept. Release 1.2's clock gate placement and skew bound carry
       over to the first compact tree, and power and hold cells are measured
       on it before routing.
     - ``make tree-power`` on the first compact tree (record
       ``compact_first_layout``); sign-off's power goal.
   * - C7
     - low
     - The ID value is a local parameter of ``render_engine``, so a top
       module that only instantiates it reads 0x0000_1502.
     - An ID patch of the compact block's own on a copy, with the revision
       ties kept as in the grade; the compact bench reads every ID field,
       bits 23:20 included.
     - The compact bench on RTL and on sign-off's netlists; sign-off faults
       ``compact_outline``, ``compact_release`` and ``compact_revision``.

The plan, the area breakdown, the trial's record and the planned floorplan
scripts were then reviewed by a reviewer new to them, given the requirements
and those files alone. The review worked concrete cases (stripe and track
positions across abutted engines, areas and densities, the spare grid on the
compact macro places, the ID map) and reported only faults shown by a failing
case. It found six, three medium and three low.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - medium
     - Thirteen stripe periods are 159.744 um and the die is 159.732 um, so
       engines abutted in the row step the reserved stripes by 12.276 um at
       each boundary: engine 31's stripes would stand 0.372 um (5.8 M7
       tracks) off a uniform bus grid, over the engines' own M7 wires.
     - The die stays on the site grid, and the processor places compact
       engines at a pitch of 159.744 um (2,496 M7 tracks), 0.012 um apart.
     - The Specification's outline section and the Integration notes'
       compact block section.
   * - K2
     - medium
     - The requirements give 52% starting utilization. The compact block
       starts at 62.6%; at 52% its 17,213 um² of cells and macros would need
       a die of 99.5% of the two-lane die, and the plan did not say that it
       departs from the target.
     - The Specification states the departure and its reason, and the
       README's table of targets gives both figures.
     - The Specification's outline section; the README.
   * - K3
     - medium
     - The level settings bound the skew at 20 ps and narrowed the tree's
       buffers, while the plan said that release 1.2's skew bound is kept,
       and no record held the figures (30.7 ps, 516 hold cells) that the
       settings cite.
     - Record ``compact_first_layout`` gives each tree with its power and
       hold cells, and the Specification's budgets and layout paragraphs give
       the kept tree's settings and why.
     - Record ``compact_first_layout``; sign-off's power and hold goals of
       ``render_engine_compact``.
   * - K4
     - low
     - With the 26 um spare grid on the compact macro places, a logic cell in
       the mask spectrum's pin strip stands 30.3 um from the nearest module,
       over the spare check's 30 um reach; the spare check of the second
       compact layout failed at 30.1 um.
     - The compact block's spare grid has a 24 um pitch.
     - ``make TOP=render_engine_compact check-spares`` in its sign-off.
   * - K5
     - low
     - The register map's row for 0x000C lists bits 3:0 to 19:16 and says
       that unused bits read 0, so a bench written from it expects
       0x0000_1702 from the compact block.
     - The row gives bits 23:20, the outline variant.
     - The Interface document; the compact bench's ID test, which reads bits
       23:20.
   * - K6
     - low
     - The Specification said that the 14.0 um trial overflowed in the west
       channel, but it had no overflow after repair and its tightest spot
       stood beside the channel; the trial record's densities divided by the
       channel's full width, halos included, while calling it the row area;
       and the level settings claimed equal densities in the three channels,
       which the area breakdown does not give.
     - The Specification and the settings give the figures that decided the
       width (first overflow 30% higher, 187 more hold cells, tightest spot
       115%), and the record names its density basis.
     - Records ``compact_trial`` and ``area_breakdown``.

The review also checked these and found them sound: the die and core sizes,
the area and aspect ratio, the 13 stripes at exactly a third of the M7 tracks,
the macro sizes, places, orientations and their y on the M4 track grid, the
control region between the halo and the corner turn's pin strip, the 244 pins
and the 35 that face lane 1's macros, the 45 free M4 tracks in the south
margin, seven M9 straps of each rail and the clipped bump map, the constraints
against the two-lane block's (only the ``rst_n`` lines differ), the limits, the
ID patches in order giving 0x0010_1702, and a placed utilization of about
70.5% with the spares, under the 72% ceiling.
