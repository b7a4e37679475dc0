ID register mapped onto the spares
==================================

Release 1.5 is to add a read-only ID register at 0x000C as a metal-only
change on the spare ECO's databases. Before that change is made, this run
maps it onto the spares on paper at both levels: the gates it needs, each
new path's setup at SS and hold at FF, and the spare modules within reach of
the register interface, which must cover the change at least twice over.

The layouts are those of record ``release_1_3``, whose final DEFs match the
release's checksums, and the spare ECO DEFs are those of record
``spare_eco``. Both were copied into the build folder of a work tree, and
the commands ran there at 4 threads::

    make THREADS=4 id-taps id-paths
    make THREADS=4 TOP=render_engine_l3 id-taps id-paths

Each ``id-taps`` took 12 to 17 s and each ``id-paths`` 14 to 18 s, most of
it reading the netlist or the database.

Taps and function
-----------------

In the RTL the ID register only joins the list of read hits and gives its
value as read data. The released netlists keep that list as one net, the OR
of the four hits (``_018136_`` at two lanes, ``_058893_`` at three), whose
two loads are the read data load and the error of an unmapped read, so one
AO22 on it replaces both the error qualifier and the load. The other taps
are the address decodes, the default-phase read term (two nets at three
lanes) and the fabric reset. ``make id-taps`` simulated the logic in front of
the 37 response, phase and read data registers over 8,192 random bus cycles
at each level::

    774 gates in front of 37 registers, 269 inputs
    8192 bus cycles, 47 of them ID reads
    tap read_hits          _018136_           pass
    tap default_read       _018122_           pass
    change on the taps: response, phase and read data as the model with ID 0x00001502
    pass: every tap carries its function and the change reads the ID value

The derivative gave the same with 778 gates and ID 0x00001503. With the tap
of the read hits set to the CONTROL decode (``_018133_``), or the reset tap
to the inverted reset (``net440``), the script failed as it must::

    FAIL: tap read_hits: _018133_ does not carry its function
    FAIL: tap fabric_reset: net440 does not carry its function

Budget
------

``make id-paths`` timed the released paths from ``ahb_addr`` and ``hresetn``
into the read data, response and phase registers on the flow's extraction,
then added the spare chains from the kit's LVT tables. From the two-lane
report::

    level render_engine, corner slow, max paths, parasitics final.spef, times in ps
    start     end           slack  arrival required    clock buffered cells  wire_um  endpoint
    ahb_addr  read_data    1502.0   2436.5   3938.4     82.0   1931.2    16     72.2  u_ahb_registers.ahb_rdata[1]$_SDFFE_PP0P_/D

    level render_engine, corner fast, min paths, parasitics final.spef, times in ps
    ahb_addr  read_data      44.6    113.4     68.8     54.3     64.1     4     38.3  u_ahb_registers.ahb_rdata[31]$_SDFFE_PP0P_/D

    master                   change in reach  cover with stand-ins
    OR2x2_ASAP7_75t_L             4        7    1.8            3.0

    path                   end        gates wire_um  SS add   setup  FF add   hold pads
    decode to data         read_data      5    68.8   178.0  1323.9    32.1   27.4    0
    reset to data          read_data      2    50.8    80.3  1537.2    15.9    6.5    0

.. list-table::
   :header-rows: 1

   * - figure
     - ``render_engine``
     - ``render_engine_l3``
   * - gates of the change
     - 10
     - 12
   * - worst setup, released bus paths
     - +1,502.0 ps
     - +1,485.9 ps
   * - worst setup, new paths
     - +1,323.9 ps
     - +1,354.6 ps
   * - worst hold, released bus paths
     - +44.6 ps
     - +54.0 ps
   * - least hold bound, new paths
     - +6.5 ps
     - +18.2 ps
   * - spare buffers needed as hold padding
     - none
     - none
   * - modules within 25 um
     - 7 of 41
     - 8 of 54
   * - OR2 cover, by master and with AO22
     - 1.8 and 3.0 times
     - 1.6 and 2.8 times

With a reach of 3 um, or with the FF report given as the SS one, the budget
failed as it must::

    FAIL: the modules within 3 um do not cover the change twice
    expected max paths of render_engine at the slow corner, got: level render_engine, corner fast, ...

Plan changed
------------

With one OR2 a module, the modules within reach covered the change's OR2
only 1.8 and 1.6 times by master, short of the plan's twice over. The plan
was changed before the spares were placed for release 1.4: each module now
holds two OR2 and one NOR2, 21 cells on the same sites (``flow/spares.toml``).
The same commands on the spare ECO's new DEFs then gave, at two and three
lanes::

    master                   change in reach  cover with stand-ins
    NOR2x1_ASAP7_75t_L            2        7    3.5            3.5
    OR2x2_ASAP7_75t_L             4       14    3.5            4.8
    pass: the change fits the spares within reach twice over and meets both bounds

    NOR2x1_ASAP7_75t_L            2        8    4.0            4.0
    OR2x2_ASAP7_75t_L             5       16    3.2            4.4
    pass: the change fits the spares within reach twice over and meets both bounds

The paths' figures did not change, since the new modules stand on the same
sites.

What is weak or unchecked
-------------------------

The tap check is a simulation of random bus cycles, not a proof, and the
hold figures are lower bounds, not timing of the changed layout. The
timing uses the flow's extraction, not sign-off's, and the chains' wire is
an estimate from the module nearest the registers. The change's own layout,
its timing at every corner and its equivalence with the patched RTL belong
to release 1.5 and were not run.
