Render engine interface
=======================

You load eight kernel spectra, their eigenvalues and an output shift through
the AHB-Lite register interface, set ``CONTROL.enable``, and then stream mask
tiles in on the tile input and take rendered images from the image output. The
engine renders one tile while it receives the next. This document gives what
is seen at every port and register, in enough detail to verify the block from.
The arithmetic is in the Specification.

The three-lane derivative, ``render_engine_l3``, has exactly the same ports,
edges, registers, responses and resets, so everything below holds for it as
written. Only its sustained tile period differs, at most 9,000 cycles where the
Image output section gives 11,520, and from release 1.5 the lane count that
the ID register gives.

The 1.1 GHz speed grade, ``render_engine_1100``, is the two-lane block with
``clk`` at 0.909 ns. Its ports, edges, registers, responses, resets and tile
period in cycles are the two-lane block's, so everything below holds for it as
written, but for the core clock's period and the value that the ID register
gives.

The compact block, ``render_engine_compact``, is the two-lane block in a
narrower die. Its ports, edges, registers, responses, resets, clocks and tile
period are the two-lane block's, so everything below holds for it as written,
but for the value that the ID register gives.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.0 GHz (1.1 GHz, 0.909 ns, in the speed grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     - 
     - south
     - fabric clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - fabric reset, active low, asserted at any time and released on an
       ``hclk`` edge
   * - ``tile_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - a tile beat is offered
   * - ``tile_in_ready``
     - out
     - 1
     - ``clk``
     - west
     - the beat is taken at this edge if valid
   * - ``tile_in_data``
     - in
     - 64
     - ``clk``
     - west
     - eight pixels, pixel 0 in bits 7:0
   * - ``image_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - an image beat is offered
   * - ``image_out_ready``
     - in
     - 1
     - ``clk``
     - east
     - the comparator takes the beat
   * - ``image_out_data``
     - out
     - 64
     - ``clk``
     - east
     - four pixels, pixel 0 in bits 15:0
   * - ``ahb_sel``, ``ahb_addr[15:0]``, ``ahb_trans[1:0]``, ``ahb_write``,
       ``ahb_size[2:0]``, ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     - 
     - ``hclk``
     - south
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata[31:0]``
     - out
     - 
     - ``hclk``
     - south
     - AHB-Lite slave outputs (HREADYOUT, HRESP, HRDATA)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in / out
     - 8
     - 
     - south
     - eight scan chains, chains 0 to 6 on ``clk``, chain 7 on ``hclk``

Tile input
----------

A tile is 128 beats in raster order of the 32x32 mask tile. Beat ``i`` holds
the pixels of row ``i / 4``, columns ``8 (i % 4)`` to ``8 (i % 4) + 7``, with
column ``8 (i % 4) + j`` in bits ``8j+7:8j``. A pixel is the mask coverage,
0 (dark) to 255 (clear). The tile carries a 4-pixel halo on every side, so
tiles overlap by 8 pixels and the image covers rows and columns 4 to 27.

A beat transfers at a rising ``clk`` edge where ``tile_in_valid`` and
``tile_in_ready`` are both high. ``tile_in_valid`` may rise at any time and
need not wait for ready. It may also fall, and ``tile_in_data`` may change,
in any cycle without a transfer. The engine takes at most one beat every
second cycle: after a transfer, ``tile_in_ready`` is low for at least one
cycle.
``tile_in_ready`` is high only when all of these hold:

- the core is out of reset, and ``rst_n`` is high (``rst_n`` low forces it
  low at once, without an edge);
- the tile buffer being filled is free;
- the core sees ``CONTROL.enable`` high and holds a configuration copy made
  since enable rose (or can make it in that cycle), or the tile being
  received has already transferred its first beat.

The core takes no first beat once it sees enable low, and a tile whose first
beat has been taken is always taken whole, even if enable falls. With a free
tile buffer, ``tile_in_ready`` rises by the fourth ``clk`` edge after the
``hclk`` edge that ends a CONTROL write of 1. The stream carries no framing:
the engine counts 128 beats to a tile. With input always valid, a tile takes
256 cycles to arrive.

Image output
------------

A tile's image is 144 beats in raster order of the 24x24 core. Beat ``i``
holds the pixels of image row ``4 + i / 6``, columns ``4 + 4 (i % 6)`` to
``7 + 4 (i % 6)``, with column ``4 + 4 (i % 6) + j`` in bits ``16j+15:16j``.
Images leave in the order in which their tiles arrived.

A beat transfers at a rising ``clk`` edge where ``image_out_valid`` and
``image_out_ready`` are both high. Once ``image_out_valid`` is high it stays
high with ``image_out_data`` unchanged until the beat transfers, except that
``rst_n`` low forces ``image_out_valid`` low at once. ``image_out_ready`` may
change in any cycle. The engine stops its datapath in the cycle after it sees
a beat offered and not taken, and a three-beat skid buffer takes the beats in
flight, so ``image_out_ready`` may be held low for any number of cycles and
the image is unchanged.

The sustained tile period, with input always valid and output always ready,
is at most 11,520 cycles from one tile's last image beat to the next's.

Registers
---------

The register interface is an AHB-Lite slave on ``hclk``. Only word accesses
(``ahb_size = 3'b010``, ``ahb_addr[1:0] = 0``) to mapped addresses are
accepted. A transfer is taken when ``ahb_sel``, ``ahb_trans[1]`` and
``ahb_ready`` are high. IDLE and BUSY transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - CONTROL
     - RW
     - 0
     - [0] enable
   * - 0x0004
     - STATUS
     - RO
     - see below
     - [0] busy, [1] stopped, [2] core_reset, [31:16] tiles
   * - 0x0008
     - OUTPUT_SHIFT
     - RW
     - 0
     - [4:0] right shift of the sum
   * - 0x000C
     - ID (release 1.5)
     - RO
     - constant
     - [3:0] lanes, [7:4] metal revision, [15:8] release, [19:16] speed grade,
       [23:20] outline variant
   * - 0x0010 + 4i
     - EIGENVALUE0 to 7
     - RW
     - 0
     - [15:0] eigenvalue of kernel i, value / 65536
   * - 0x1000 + 1024k + 4b
     - KERNEL k, bin b
     - RW
     - none
     - [13:0] real, [29:16] imaginary, 12 fractional bits

Unused bits read as zero and are ignored on write. Kernel values read back
with bits 15:14 and 31:30 zero, not sign-extended.

STATUS is served in the ``hclk`` domain from synchronized copies of core
flags, so it is readable during a core reset. ``busy`` is high while the core
holds a tile (from its first input beat until its last image beat).
``stopped`` is high only when the core sees enable low and holds no tile,
counting a tile from the edge of its first beat, so it never reads 1 while a
tile is being taken.
``core_reset`` rises two to three ``hclk`` cycles after ``rst_n`` falls and
falls four to five ``hclk`` cycles after ``rst_n`` rises. It passes a
two-stage synchronizer like the other flags, so every register of the bus
logic sees it change on an edge. ``tiles`` counts completed tiles modulo
65,536. A tile counts as completed when its last image beat transfers. The
count crosses as a Gray code, reads 0 while ``core_reset`` is high and
restarts at 0 after a core reset. A STATUS read shows either the state before
the reset or the reset state (``core_reset`` 1 and ``tiles`` 0), never a mix,
because the core clears its count only after ``core_reset`` has been sampled
high. ``busy`` and ``stopped`` may read either value while ``core_reset``
reads 1. After a fabric reset ``busy``, ``stopped`` and ``tiles`` read 0 until
the core's flags have passed the synchronizer, two to three ``hclk`` cycles.
``core_reset`` is not reset by ``hresetn``. Each field lags the core by two to
three ``hclk`` cycles, counted to the rising ``hclk`` edge that ends the
read's address phase.

ID register
~~~~~~~~~~~

ID tells software which block and which layout revision it talks to. It is a
constant of the layout, so it reads the same in every state of the block.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - ``render_engine``
     - ``render_engine_l3``
     - ``render_engine_1100``
     - ``render_engine_compact``
   * - 3:0
     - lane count
     - 2
     - 3
     - 2
     - 2
   * - 7:4
     - metal revision, 0 for the layout of its first release
     - 0
     - 0
     - 0
     - 0
   * - 11:8
     - release, minor number
     - 5
     - 5
     - 6
     - 7
   * - 15:12
     - release, major number
     - 1
     - 1
     - 1
     - 1
   * - 19:16
     - speed grade, 0 for 1.0 GHz and 1 for 1.1 GHz
     - 0
     - 0
     - 1
     - 0
   * - 23:20
     - outline variant, 0 for the released outlines and 1 for the compact
       outline
     - 0
     - 0
     - 0
     - 1
   * - 31:24
     - reserved, read 0
     - 0
     - 0
     - 0
     - 0
   * - 31:0
     - value
     - 0x0000_1502
     - 0x0000_1503
     - 0x0001_1602
     - 0x0010_1702

The speed grade field tells the 1.1 GHz grade from the two-lane block whatever
release both carry later. In the 1.0 GHz blocks bits 19:16 are the low bits of
the reserved field of release 1.5, which read 0, so the field reads 0 there.
The outline variant field tells the compact die from the two-lane die in
production test in the same way. Bits 23:20 were reserved in releases 1.5 and
1.6, so every block released before 1.7 reads 0 there.

A word read of ID gets OKAY with no wait state, like a STATUS read, with the
value in its data phase. A read in the first ``hclk`` cycle after ``hresetn``
is released, a read while ``rst_n`` holds the core in reset, and a read while
the core renders all return the value above. The interface takes ``hresetn``
at a rising ``hclk`` edge, for ID as for every register. The data phase under
way when ``hresetn`` falls keeps its response until that edge, and from that
edge until release every data phase gets OKAY with read data 0. A write of ID gets
ERROR and changes nothing, as a write of STATUS does, and a byte or halfword
access of it gets ERROR, as for every register.

The metal revision counts metal-only changes made after a block's first
release (1.5 for the 1.0 GHz blocks, 1.6 for the grade and 1.7 for the compact
block) on the same cells.
Such a change sets it without a new release number, so you
should compare the lane count and the release, and read the metal revision
only to tell revisions of one release apart. Releases 1.4 and earlier have
no ID register: 0x000C is unmapped there, so a read or write of it gets
ERROR, and a driver can tell those layouts by that response.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - any access with ``ahb_size`` other than word, ``ahb_addr[1:0]`` not 0,
       or an unmapped address
     - ERROR
   * - write to STATUS or ID
     - ERROR
   * - read of CONTROL, STATUS, OUTPUT_SHIFT, ID or an eigenvalue; write of
       CONTROL
     - OKAY, no wait state
   * - write of OUTPUT_SHIFT or an eigenvalue while enable is 1 or
       ``stopped`` is 0
     - ERROR, register unchanged
   * - write of OUTPUT_SHIFT or an eigenvalue otherwise
     - OKAY, no wait state
   * - kernel access while enable is 1, ``stopped`` is 0 or ``core_reset`` is 1
     - ERROR, no core access
   * - kernel access otherwise
     - wait states, then OKAY, or ERROR if the core is not stopped when it
       takes the request, or if ``core_reset`` rises before the answer has
       crossed

An ERROR is the two-cycle AHB-Lite response: ``ahb_readyout`` low with
``ahb_resp`` high, then both high. Every ERROR comes with no wait state before
it, except for a kernel access that the core refuses, that a core reset cuts,
or that waits after a fabric reset. A kernel access takes at most eight
``hclk`` cycles of wait states, apart from the wait after a fabric reset, and
``ahb_readyout`` is low during them.

Kernel access
~~~~~~~~~~~~~

A kernel-window access crosses into the core through a four-phase request and
acknowledge handshake with two-stage synchronizers. The ``hclk`` side holds
the command, address and write data stable while the request is up. The core
captures them when it first sees the request, checks that it is stopped, and
performs the access on the lane's kernel bank: a read returns the slot, and a
write reads the word, replaces the slot and writes the word back. It then
raises the acknowledge with the read data and an error flag. The ``hclk`` side
drops the request and waits for the acknowledge to fall before it starts
another.

Bins may be written in any order. A word that holds bins ``4q`` to ``4q+3``
of one kernel keeps the three slots that a write does not address.

Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - kernel access against a tile that uses the kernel bank
     - cannot meet. The core accepts a kernel access only while stopped, and
       takes no first beat once it sees enable low. The access gets ERROR
       otherwise.
   * - CONTROL write of enable 0 against a tile beat offered in the same
       interval
     - either order is allowed. A tile whose first beat is taken before the
       core sees enable low is rendered in full. ``stopped`` reads 0 until
       its image has left, so protected accesses get ERROR from the CONTROL
       write of 0 until the last image beat of every tile taken.
   * - eigenvalue or OUTPUT_SHIFT write against a tile being rendered
     - the tile renders wholly with the shadow copy made at the last enable
       rise that the core saw before it took the tile's first beat, whatever
       enable, a fabric reset or register writes do while the tile is held.
       A protected write in the two to three ``hclk`` cycles after a CONTROL
       write of 1 (with enable written back to 0) may still get OKAY, because
       the interface's copy of ``stopped`` lags the core. It then applies only
       to tiles taken after the next enable rise, never to a tile in flight.
   * - enable seen low and then high again (for example a fabric reset and a
       CONTROL write of 1) against tiles held by the core
     - the shadow copy waits until those tiles have left, and the core takes
       no new first beat until the copy is made. With enable held at 1 nothing
       waits and the tile period is unchanged.
   * - CONTROL write against a protected access in the next address phase
     - the access is judged on the enable that the write leaves, so after a
       write of 1 it gets ERROR
   * - CONTROL enable 1 against a kernel access in progress
     - cannot meet: the bus waits on the kernel access
   * - hold (``image_out_ready`` low) against a macro access in flight
     - the access is repeated neither early nor late: a held macro is not
       clocked and its read data stays valid until the hold ends
   * - accumulator drain against the next tile's first inverse round
     - the drain ends before the round's first accumulator write; the
       testbench asserts it
   * - two tiles on the tile input
     - the second fills the other half of the ping-pong; ``tile_in_ready``
       stays low while both halves hold tiles that have not started their
       forward round

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low alone
     - ``tile_in_ready`` and ``image_out_valid`` fall at once. The core
       registers take the reset two to three ``clk`` edges later, from a
       synchronized copy. Tiles in flight are dropped, partial input and
       output included. Configuration registers, the kernel banks and the
       ``hclk`` domain keep their contents. Once ``core_reset`` reads 1,
       STATUS reads ``tiles`` 0 and kernel accesses get ERROR. An access
       waiting for the core ends with ERROR unless the core's answer crossed
       first. A kernel write ended so may or may not have written its word,
       and no other word changes. A pulse of any width is a full reset.
   * - ``rst_n`` high again
     - the core leaves reset five to six ``clk`` edges later and sees enable
       through its synchronizer. If enable is 1, it copies the shadows and
       raises ``tile_in_ready`` by the tenth ``clk`` edge after ``rst_n``
       rises. ``tile_in_ready`` and ``image_out_valid`` stay low until the
       core has left reset. A beat offered in the first cycle after release
       waits for ready. Both stream partners restart
       their tiles at a tile boundary, because the streams carry no framing.
   * - ``hresetn`` low alone
     - registers return to their reset values, so enable is 0 and the core
       finishes every tile whose first beat it took and then stops.
       ``hresetn`` may fall at any time. An asynchronous assertion can only
       reset registers, because ``hresetn`` is in no load enable of a
       register that it does not reset. From the first rising ``hclk`` edge
       with ``hresetn`` low, every data phase gets OKAY with read data 0, so
       a kernel access in its data phase gets no response of its own. A
       kernel access that the core has taken is completed, and its command,
       address and data registers are not reset, so it writes the word that
       it was given. A kernel write in its data phase when ``hresetn`` is
       taken, and not yet taken by the core, may or may not write its word,
       and no other word changes.
   * - ``hresetn`` high again
     - an access in the first ``hclk`` cycle after release is taken. A kernel
       access waits (``ahb_readyout`` low) until the handshake left from
       before the reset is idle and ``stopped`` has crossed the synchronizer
       again, and is then judged as in the Responses table. A write of
       ``OUTPUT_SHIFT`` or an eigenvalue in the first two cycles gets ERROR,
       because ``stopped`` still reads 0.
