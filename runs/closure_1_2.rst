Closure of release 1.2
======================

Release 1.2 had to bring the hold buffers of release 1.1 (1,329) to at most
400 and its setup slack at SS (+21.9 ps) to at least +40 ps, at the outline,
pins and power of release 1.1. Its RTL reads each FFT delay ring at every
pointer code (Design review, P4), which changed the netlist and so the
placement and the clock tree. The record ``clock_gates_1_1`` gives the causes
found on release 1.1.

Each run below started from the same placement of the release 1.2 netlist
(commit ``9e77e8b``, 47,783 synthesized cells) and changed only the clock
tree and repair stages. The figures are those of the flow's own extraction:
setup at SS (which sign-off's extraction matched within 0.1 ps on release
1.1), hold at FF, the hold buffers in the final DEF, the clock buffers that
the tree builder made, and power from sign-off's power check where it was
run (``signoff run ... --only power``).

.. list-table::
   :header-rows: 1

   * - run
     - change from release 1.1's flow
     - clock buffers
     - hold buffers
     - setup, SS (ps)
     - power (mW)
   * - ``base_1_2``
     - none
     - 676
     - 1,048
     - +17.0
     - 
   * - ``write_gate_up``
     - write gates one level up the tree
     - 676
     - 1,774
     - +38.0
     - 
   * - ``write_up_sram_3``
     - write gates one level, SRAM gates three levels up
     - 676
     - 787
     - +37.6
     - 22.17
   * - ``measured_balance``
     - write, transpose and tile gates moved by their measured arrivals
     - 676
     - 1,098
     - +35.0
     - 
   * - ``gate_clones``
     - the tree builder copies clock gates
     - 353
     - 544
     - +29.3
     - 
   * - ``gate_clones_moved``
     - copies, their write gates one level and SRAM gates three levels up
     - 353
     - 1,955
     - +12.1
     - 
   * - ``skew_50``
     - skew limit 50 ps, so that the builder skews on purpose
     - 1,004
     - 2,485
     - +28.7
     - 
   * - ``skew_15``
     - skew limit 15 ps
     - 789
     - 1,076
     - +17.5
     - 23.04
   * - ``skew_15_sram_lead``
     - skew 15 ps, SRAM gates moved until 45 ps ahead of their inputs
     - 789
     - 786
     - +33.4
     - 
   * - ``skew_15_sram_driver``
     - the same, each SRAM gate placed by its new driver
     - 789
     - 2,216
     - +44.4
     - 
   * - ``ndr_full``
     - non-default rules on every level of the tree
     - 676
     - 1,093
     - +40.7
     - 
   * - ``margin_40``
     - ``write_up_sram_3``, setup repaired to 40 ps
     - 676
     - 784
     - +52.6
     - 22.19
   * - ``no_x12f``
     - tree of BUFx4f and BUFx8
     - 1,871
     - 612
     - +24.9
     - 21.54
   * - ``leaf_x8``
     - BUFx8 at the leaves
     - 1,492
     - 585
     - +30.4
     - 21.70
   * - ``leaf_x8_lvt``
     - BUFx8 at the leaves, no SLVT clock gates
     - 870
     - 594
     - +39.3
     - 21.40
   * - ``leaf_x8_lvt_hold_cells``
     - the same, setup repaired to 30 ps, hold with HBxp67 cells
     - 870
     - 377
     - +49.2
     - 21.38

Hold buffers
------------

The write gates of release 1.1 clock their registers 20 to 45 ps after the
registers that form the words at FF, because the tree builder balances a
gate's clock pin like a register's while the gate's own branch takes 50 to
60 ps. Four fixes at that cause were tried, and each moved the misses
elsewhere:

- Moving each write gate one level up the tree (``write_gate_up``) clocked
  the write data 10 to 20 ps earlier and cleared its 784 buffers, but the
  macro, clocked about 40 ps ahead of its input registers, then missed hold
  on its write-data pins by the same amount: 1,228 buffers there. Moving the
  SRAM gates a third level up as well (``write_up_sram_3``) left 192 on one
  kernel bank's write data.
- Moving each gate by the arrivals measured after the tree
  (``measured_balance``) moved one gate only: on the placement's wire
  estimate the write data came within 0 to 10 ps of its sources at FF, and
  the 20 to 45 ps appear only on routed wires.
- Copies of the gates by the tree builder (``gate_clones``) put each copy
  beside its registers and left 544 buffers, but the equivalence check of
  that netlist ended without an answer after 1,200 s (no relation found
  between the registers), and with setup repair the copies drew 23.55 mW.
- A skew limit of 15 ps (``skew_15``) balanced the write data with its
  sources and left 11 buffers on other registers and 19 on the transposes,
  but the SRAM gates' fixed two levels then led their macros by too little
  (850 buffers on SRAM inputs). Moving them by measured arrival
  (``skew_15_sram_lead``) cleared every macro but the mask spectrum's, whose
  clock on routed wires came about 30 ps later than the placement's
  estimate. The tighter tree also drew 23.04 mW.

The release layout takes a different way. Its tree (below) leaves the write
data 20 to 35 ps behind its sources as before, and only the accumulator's
write data needs buffers (64). Hold is repaired with the kit's hold cells,
HB1xp67 to HB4xp67, which delay an end by 15 to 40 ps at FF in one cell,
where a small buffer gives about 15 and ends took up to three. The
remaining 377 hold cells serve 334 endpoints: ports (96, of them 90 on the
tile input, whose specified window opens at the mean clock arrival), the
corner turn's transposes (79), scan paths (66), delay lines (15), SRAM
inputs (7) and other registers (114, of them 64 on the accumulator's write
data and 43 in the output stage). The write-data registers' lateness stays
open.

Power
-----

The new netlist's tree drew more than release 1.1's: 22.17 mW on
``write_up_sram_3`` against 21.40 mW. The tree builder had driven 144
ungated leaves with BUFx12f (1.93 mW) and sized 163 clock gates to SLVT
(0.57 mW), where release 1.1's tree had 95 BUFx12f leaves and 92 SLVT gates.
A BUFx12f leaf draws about five times the power of a BUFx8 at the same load,
and an SLVT gate twice that of its LVT twin. With BUFx8 at the leaves and the
SLVT gates barred (``leaf_x8_lvt``) the block drew 21.40 mW, and 21.38 mW
with the setup repair and hold cells of the release. A tree without BUFx12f
at any level (``no_x12f``) took 1,871 buffers and drew 21.54 mW.

Setup
-----

The worst endpoints stay those of release 1.1: multiplier product
registers behind their stage gates, with the capture clock 35 to 60 ps before
the launch clock, derates included. Letting the tree builder skew on purpose
(``skew_50``, limit 50 ps) gave +28.7 ps and 2,485 hold buffers; a tighter
tree (``skew_15``) gave +17.5 ps; non-default rules on every level gave
+40.7 ps with the same tree. Between runs with the same tree the worst slack
moved by up to 20 ps with the repairs alone, so the release repairs setup to
30 ps at global routing and in the ECO (+49.2 ps), which cost 0.02 mW
where it was measured (``margin_40`` against ``write_up_sram_3``).

Hold slack
----------

Sign-off of ``leaf_x8_lvt_hold_cells`` met every goal but hold: +3.4 ps at
FF against the goal of +4.0 ps, on one path, from ``tile_in_data[31]`` into
its beat register. The flow read the same path at +8.5 ps. Timed by the flow
on sign-off's extraction it read +4.5 ps, and the net behind that input's
buffer carries 7.12 fF in the flow's extraction against 6.47 fF in
sign-off's, so the flow's extraction reads the tile inputs' data paths a few
picoseconds long. The next worst path in sign-off was at +4.4 ps. Two fixes
were tried on that layout:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - hold, FF (ps)
     - setup, SS (ps)
   * - ``port_window``
     - the ECO's hold repair opens the tile inputs' window 5 ps early
     - 380
     - +4.4
     - +56.1
   * - ``port_buffers_kept``
     - hold repair may not resize the port buffers into hold cells
     - 388
     - +4.3
     - +65.9

Both met the goal in sign-off's own timing (``signoff run ... --only
slack,electrical``). The release takes ``port_window``, which changes only the
ECO stage and keeps the layout whose power had been measured;
``port_buffers_kept`` rebuilds every stage from the tree on and its power was
not measured.
