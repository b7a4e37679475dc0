Spare cell ECO
==============

Release 1.4 lays spare modules into the released layouts of both blocks, so
that a later logic change can be made in metal and via layers alone. The
figures below are from the release run of commit ``a8fe300`` (record
``release_1_4``), which rebuilt both released databases byte-equal to release
1.3's and ran the ECO on each, and they are compared with the sign-off run of
record ``release_1_3``.

The ECO
-------

``make spare-plan`` reads the released DEF and ``flow/spares.toml`` and
places each module's 21 cells on filler sites within 6 um of its grid point,
with one free site on each side of a cell. ``make spares`` takes out the
filler under each planned cell, places the cells with status FIXED, ties
every input to the module's own tie-low or tie-high cell, routes the new tie
nets incrementally and fills the gaps again. From the ECO's log at each
level::

    removed 3329 filler cells
    placed 861 spare cells in 41 modules
    Placed 757 filler instances.

    removed 4388 filler cells
    placed 1134 spare cells in 54 modules
    Placed 1045 filler instances.

The incremental route ended with no violation after three passes at each
level, and the ECO took under a minute. Sign-off's frozen check, against the
released DEF, found no change in placement, clock tree, pins, pin order or
outline, so the frozen table needs no exception:

.. list-table::
   :header-rows: 1

   * - frozen figure
     - ``render_engine``
     - ``render_engine_l3``
   * - cells added
     - 861
     - 1,134
   * - cells removed, moved, resized
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted (tie nets included)
     - 99 (82 tie nets)
     - 133 (108 tie nets)

The first plan had one OR2 and two NOR2 in a module. The paper mapping of
the ID register (record ``id_register_map``) found that the modules within
reach of the register interface then held the change's OR2 only 1.8 times at
two lanes and 1.6 times at three, short of twice over. The plan was changed
before the spares went into the release to two OR2 and one NOR2, on the same
sites, which covers them 3.5 and 3.2 times.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine``, 1.3
     - ``render_engine``, 1.4
     - ``render_engine_l3``, 1.3
     - ``render_engine_l3``, 1.4
   * - placed cells, without taps, end caps and fill
     - 51,718
     - 52,579
     - 73,609
     - 74,743
   * - spare cells by type (each of 41 and 54 modules)
     - none
     - 82 INVx1, 41 INVx3, 82 BUFx2, 41 BUFx4, 82 NAND2x1, 41 NOR2x1, 41 AND2x2,
       82 OR2x2, 41 each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1,
       XNOR2x1, AO22x1, TIELOx1 and TIEHIx1
     - none
     - 108 INVx1, 54 INVx3, 108 BUFx2, 54 BUFx4, 108 NAND2x1, 54 NOR2x1,
       54 AND2x2, 108 OR2x2, 54 each of the other nine
   * - filler removed and placed again
     - 
     - 3,329 removed, 757 placed
     - 
     - 4,388 removed, 1,045 placed
   * - cell area
     - 9,799.7 um2
     - 9,882.8 um2
     - 14,060.5 um2
     - 14,170.0 um2
   * - utilization (sign-off, with taps and macros)
     - 57.32%
     - 57.57%
     - 57.83%
     - 58.07%
   * - setup at SS, TT and FF (ps)
     - +56.1, +190.9, +250.0
     - +56.1, +192.2, +251.3
     - +49.6, +170.0, +228.3
     - +49.6, +170.0, +229.9
   * - hold at SS, TT and FF (ps)
     - +13.6, +9.6, +4.4
     - +13.6, +9.6, +4.4
     - +17.3, +11.5, +5.3
     - +17.3, +11.5, +5.4
   * - hold cells
     - 380
     - 380
     - 318
     - 318
   * - power over the steady window at TT
     - 23.691 mW
     - 23.693 mW
     - 30.839 mW, 268.2 nJ a tile
     - 30.841 mW, 268.2 nJ a tile
   * - leakage at TT (sign-off)
     - 161.41 uW
     - 162.56 uW, of which the spares 1.15 uW
     - 243.95 uW
     - 245.46 uW, of which the spares 1.51 uW
   * - wire length and vias
     - 394,538 um, 548,435
     - 395,273 um, 551,618
     - 577,579 um, 771,472
     - 578,645 um, 775,808
   * - static IR drop
     - 0.750%
     - 0.750%
     - 0.696%
     - 0.696%
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - existing nets rerouted
     - 
     - 17
     - 
     - 25, one of them a clock leaf net

The spares add 861 and 1,134 cells of 83.1 and 109.4 um2, about 0.25 points
of utilization at each level. Setup at SS moved by less than 0.01 ps at
both levels. At two lanes hold moved by less than 0.02 ps and setup at TT and
FF rose by 1.3 ps. At three lanes hold at FF rose by 0.1 ps and setup at FF
by 1.6 ps. Power rose by 1.7 and 2.1 uW, of which the spares' leakage is 1.15
and 1.51 uW and the rest the switching on the moved wires.

Rerouted nets
-------------

The router loads the routed wires and may move them to make way for new
ones, so the ECO's route moved some wires of nets that it did not add. ``make
rerouted-nets`` lists every net of the released layout whose wiring changed
and times each one before and after at SS and FF on the flow's extraction
(``flow/net_timing.tcl``). No net lost or gained a connection. At two lanes,
with the worst setup slack at SS and hold slack at FF of any path through the
net, in ps::

    net setup_SS_before setup_SS_after hold_FF_before hold_FF_after
    _000472_ 3756.3 3754.8 18.8 18.9
    _000494_ 866.0 864.9 20.3 20.7
    _004272_ 796.5 795.6 15.0 15.3
    _017762_ 419.6 419.0 110.1 110.1
    _018213_ 1591.5 1590.0 52.2 52.7
    _028676_ 150.0 149.7 79.2 79.3
    _033658_ 517.0 517.4 123.9 124.0
    _041247_ 368.7 367.5 52.9 53.6
    _042464_ 270.1 268.8 102.6 102.9
    _043659_ 188.1 188.1 61.2 61.2
    _046749_ 111.1 110.9 70.5 70.6
    _046928_ 134.9 133.6 106.3 106.8
    _047032_ 125.0 124.0 108.3 108.6
    net1482 518.8 518.1 82.7 82.2
    net1709 388.0 387.2 133.3 133.3
    net2837 342.5 341.8 77.4 77.7
    net321 untimed untimed untimed untimed

``net321`` is a branch of the scan enable's buffer tree, which mode ``func``
holds at 0, so no path of that mode runs through it. Sign-off times it in
mode ``shift``, where setup at SS moved from +85.2 to +84.6 ps. At three
lanes::

    _003826_ 734.3 733.9 16.7 16.9
    _016795_ 421.6 421.1 31.1 31.4
    _025084_ 124.9 124.7 84.3 84.4
    _030938_ 824.4 823.6 14.0 14.3
    _033700_ 65.7 65.6 52.1 52.1
    _035512_ 54.9 54.8 73.9 73.9
    _043599_ 343.0 342.5 85.1 85.3
    _047848_ 75.3 75.2 79.8 79.8
    _048040_ 262.7 260.6 50.4 51.3
    _048140_ 109.6 108.9 107.2 107.3
    _054516_ 408.5 407.4 68.9 69.4
    _057379_ 534.2 534.1 40.5 40.5
    _058066_ 510.2 509.6 53.2 53.5
    _058450_ 222.4 220.7 125.0 126.0
    _060920_ 98.6 98.0 115.6 115.9
    _060922_ 83.8 83.3 79.8 80.0
    _063786_ 314.9 314.7 58.1 58.3
    _070579_ 222.4 222.2 89.0 88.9
    _073202_ 148.5 148.6 41.4 41.4
    clknet_leaf_5_hclk (clock) 100.8 100.9 46.5 46.6
    net2427 219.0 218.9 121.7 121.8
    net3063 480.4 480.5 129.0 129.0
    net4762 387.5 387.4 63.3 63.4
    net4981 378.5 378.4 91.0 90.9
    net876 156.4 156.2 49.1 49.1

Every slack moved by at most 2.1 ps, and none is near zero. One rerouted net
at three lanes is a leaf net of the ``hclk`` tree, reported by its loads'
latest clock arrival at SS and earliest at FF, which moved by 0.1 ps. Its
wires changed, but its buffer and sinks did not, as the frozen check's clock
tree kind shows.

Boundary
--------

``make check-boundary`` compares each level's new abstract with release
1.3's and the new DEF with the released one. Both levels passed with no
difference in outline, pins, pin order, supply pins and straps, or supply
grid; only the obstructions may change. The Liberty views' boundary arcs
agree with the routed layout within 5 ps, and the arc tables moved by at most
0.01 ps at two lanes and 0.24 ps at three (the derivative's ``ahb_addr``
setup at SS) against release 1.3's.

What was not checked
--------------------

- Every figure of a path through an SRAM, the power and the IR drop rest on
  the SRAMs' typical-only view and specified power, as in release 1.3.
- The rerouted nets' slack comes from the flow's extraction, not from
  sign-off's. Sign-off's own timing of the whole layout is in the table
  above.
- The farthest logic cell lies 25.5 um from a module at two lanes and 26.2 um
  at three, beside macros whose grid points moved or were left out, against
  the plan's aim of about 20 um. 98.6% and 99.0% of the logic cells lie within
  20 um.
