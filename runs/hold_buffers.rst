Hold buffers
============

The layout of record ``signoff_final`` held 4,466 hold buffers, 7% of its
placed cells, and met hold at the fast corner by +9.96 ps. The repairs padded
every endpoint to 10 ps at the clock tree and at global routing and to 8 ps
at the ECO, on top of the specified 8 ps uncertainty. Each buffer was
classified by the worst hold path through it, at FF on the final extraction
(``flow/hold_report.tcl``, ``make build/flow/final_hold_classes.txt``).

.. list-table::
   :header-rows: 1

   * - class of endpoint
     - ``signoff_final``
     - ``hold_closure``
     - ``release_1_0``
     - ``release_1_1``
     - ``release_1_2``
   * - SRAM inputs
     - 2,997 (906)
     - 19 (13)
     - 16 (9)
     - 3 (2)
     - 7 (4)
   * - register transposes
     - 794 (772)
     - 31 (29)
     - 9 (9)
     - 198 (108)
     - 79 (79)
   * - delay lines of the FFT
     - 112 (112)
     - 0
     - 2 (2)
     - 0
     - 15 (14)
   * - other registers
     - 216 (212)
     - 230 (138)
     - 38 (29)
     - 784 (334)
     - 114 (112)
   * - ports
     - 204 (96)
     - 205 (79)
     - 153 (80)
     - 183 (72)
     - 99 (63)
   * - scan shift
     - 139 (124)
     - 41 (28)
     - 66 (43)
     - 161 (85)
     - 66 (65)
   * - crossings
     - 0
     - 0
     - 0
     - 0
     - 0
   * - buffers on no timed path
     - 4
     - 0
     - 0
     - 0
     - 0
   * - total
     - 4,466 (2,222)
     - 526 (287)
     - 284 (172)
     - 1,329 (601)
     - 380 (337)

Each cell gives buffers and, in parentheses, the endpoints they serve.
``hold_closure`` is the first layout with the fixes below, and
``release_1_0`` the layout of release 1.0, which also buffers the test
enables and repairs the last hold one corner a session
(``runs/signoff_closure.rst``). ``release_1_1`` is the layout of release 1.1,
whose SRAM wrappers clock their write-data registers through gates of their
own; most of its other-register buffers sit in front of those registers
(record ``clock_gates_1_1``). ``release_1_2`` counts the kit's hold cells
(HB1xp67 to HB4xp67), which the repairs of release 1.2 use, one to an end
where buffers took up to three (record ``closure_1_2``). The counts move by some hundreds from one
placement to the next, so the classes matter more than the totals.

Causes and fixes
----------------

SRAM inputs. A macro input holds for 50 ps after the macro's clock, and the
sign-off derates the macro's typical view by 10%. The wrapper's input
registers launch on a leaf of the same tree, and the tree balanced the macro's
clock gate with the registers, so each of the 817 macro pins missed hold by up
to 27 ps before repair and took about three buffers. A probe on the placement
of ``signoff_final`` (the clock tree step alone, with the repair counted)
moved each SRAM's clock gate up the tree after it was built:

.. list-table::
   :header-rows: 1

   * - clock gate of each SRAM
     - SRAM pins under 0 ps
     - endpoints under 10 ps
     - hold buffers at the tree, 10 ps margin
     - setup WNS after repair
   * - on its leaf, as built
     - 817
     - 1,353
     - 2,902
     - met, +19.0 ps
   * - one level up
     - 372
     - 1,293
     - 1,861
     - met, +18.6 ps
   * - two levels up
     - 13
     - 623
     - 932
     - met, +18.4 ps
   * - three levels up
     - 0
     - 610
     - 816
     - met, +17.4 ps, but 225 other endpoints under 0 ps against 54

Two levels, about 40 ps earlier, meet the macro hold with wire and leave the
rest of the tree as it was; three levels start to break the paths around the
macros. The flow now moves the gate two levels up after the tree is built
(``flow/cts.tcl``). The write paths into a macro are short and its read path
gains the time. Letting the tree builder skew the clock by up to 30 ps for
timing changed nothing (Tools document, Steps).

Register transposes, FFT delay lines and other registers. These are short
register-to-register paths between branches behind different clock gates,
which the tree balances to within about 20 ps of each other. None of them
missed hold at the tree: on the same probe the transposes had 375 endpoints
between 0 and 10 ps and none under 0. They were padded by the 10 ps margin,
and again at global routing and at the ECO. The repairs now aim at 0 ps at the
tree, 3 ps at global routing and 5 ps at the ECO, and pad only the endpoints
that miss (Tools document, Steps). The 5 ps left at the ECO are for the
processor's flat timing, which can read hold a few ps worse than the block
alone. The remaining "other registers" are the mask spectrum's word collector
(113 buffers), the output stage's pixel entries (65) and the detect squarers
and products (48).

Ports. In ``hold_closure``, 187 of the 205 buffers sit between
``tile_in_data`` and the tile buffer's beat registers (134 of 153 in
``release_1_0``). The specification gives the tile input a hold window
of 0 ps after the clock's mean arrival at the registers, and the beat
registers at the west edge are clocked up to about 20 ps after that mean. The
buffers follow from the port budget and stay. The AHB-Lite inputs take 18.

Scan shift. The chains are stitched by clock leaf, so a scan path crosses
between leaves only where a chain moves on. Fewer were padded once the margin
fell.

Crossings. The first synchronizer stages take no hold buffer, because hold
between ``clk`` and ``hclk`` is cut.

Figures of the run
------------------

Run ``hold_closure`` is the flow of commit ``74372e0`` from synthesis to GDS,
at 8 threads, in 3 minutes 20 seconds. The RTL is that of the retimed core
reset. The same RTL through the flow of commit ``34ee830``, with the old
margins and the gates on their leaves, gave 4,396 hold buffers, so the fall is
the flow's and not the RTL's.

.. list-table::
   :header-rows: 1

   * - stage
     - hold buffers added, flow of ``34ee830``
     - hold buffers added, ``hold_closure``
     - hold WNS at FF after the stage (ps)
   * - clock tree
     - 2,924
     - 331
     - +0.34
   * - global routing
     - 928
     - 156
     - +3.20
   * - ECO on the routed database
     - 526
     - 24
     - +5.11

Lines from the logs of ``hold_closure``. Between the first and the second
line a repair inserted 317 hold buffers, the detailed route ended with no
violation and a later repair inserted 24 (the tool's own lines are in the
Tools document, Log excerpts)::

    clock gate u_mask_spectrum.u_ram.u_clock_gate.u_cell moved to clknet_leaf_0_clk
    tns max 0.00
    wns max 0.00
    worst slack min 5.11

The stage counts of the logs add up to 511 of the 526. The logs do not say
where the other 15 came from. The placed cells and timing of ``hold_closure`` were judged by the flow's own
reports and the floorplan check (11 of 11). Its sign-off run is in
``signoff_closure``.
