First full sign-off
===================

The first full sign-off run on the routed layout failed, with slack (setup
+26.9 ps, hold +10.2 ps), DRC (no marker beyond the 65,455 that stock blocks
also show), LVS and routing passing. The failures::

    fail drivers: 8 nets with drivers that can fight ...: scan_out[0] ... and 3 more
    fail port_buffers: 63 ports meet logic with no buffer or pad between: ahb_addr[0] ...
    fail registers: 50 of 15287 registers' next states differ from the synthesised netlist
    BENCH FAIL ... read 0008 ... read 00000008, expected 00000000   (gatesim on the final netlist, power, ir)

The scan stitch left each scan output's old tie net, still named
``scan_out[N]``, behind dead buffers. In the netlist that sign-off writes from
the DEF, that net reads as a second driver of the port. It ties the last
flip-flop of each chain to 0 and corrupts its fan-out, so ``OUTPUT_SHIFT`` bit
3 read back as 1. The flow's own equivalence check passed, because the layout
tool's netlist writer renamed the net.

The dead ties are now removed, ports keep nets of their own names, and every
port has a buffer (120 inputs, 100 outputs, 16 scan ports). After this,
structure, equivalence, electrical and slack passed, with setup +42 ps and hold
+10.0 ps. ``record`` also failed, with no recorded run in ``runs/signoff.csv``.

The flow's own equivalence job still reads the layout tool's netlist, not the
one that sign-off writes from the DEF, which is why it missed this. That gap is
open.
