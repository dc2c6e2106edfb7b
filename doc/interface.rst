Tile binner interface
=====================

``tile_binner`` takes 128-bit primitive descriptors on a valid/ready port, sorts each
primitive into per-bin lists for two views and up to 16 layers, and writes the lists to L2
through an AXI4 write master. Software controls it through an AXI4-Lite slave. This document
specifies everything that is seen at the ports and in the registers. The internal design is in
the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - Control clock, 500 MHz, ``clk`` divided by two outside the block
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - Control reset, active low
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - Descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - Descriptor ready, driven from a flip-flop
   * - ``desc_data``
     - in
     - 128
     - ``clk``
     - Descriptor
   * - ``desc_last``
     - in
     - 1
     - ``clk``
     - Last descriptor of the frame
   * - ``l2_awvalid``, ``l2_awready``
     - out, in
     - 1
     - ``clk``
     - AXI4 write address handshake
   * - ``l2_awaddr``
     - out
     - 40
     - ``clk``
     - Byte address of a 32-byte block
   * - ``l2_wvalid``, ``l2_wready``
     - out, in
     - 1
     - ``clk``
     - AXI4 write data handshake
   * - ``l2_wdata``
     - out
     - 256
     - ``clk``
     - One block, slot *n* in bits [32n+31:32n]
   * - ``l2_bvalid``, ``l2_bready``
     - in, out
     - 1
     - ``clk``
     - AXI4 write response handshake
   * - ``l2_bresp``
     - in
     - 2
     - ``clk``
     - Write response
   * - ``csr_aw*``, ``csr_w*``, ``csr_b*``, ``csr_ar*``, ``csr_r*``
     - 
     - 
     - ``ctl_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``csr_wstrb`` per byte
   * - ``csr_irq``
     - out
     - 1
     - ``ctl_clk``
     - Interrupt, driven from a flip-flop
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - Scan chains

The write master uses fixed values that are not ports: AWLEN 0, AWSIZE 5 (32 bytes),
AWBURST INCR, AWID 0, AWPROT 0, AWCACHE 0, WSTRB all ones and WLAST 1. Each block is one
address and one data beat.

Clocks
------

``ctl_clk`` rises with every other rising edge of ``clk``. The two clocks are timed together
and signals pass between them without synchronizers. Both clocks must run during a reset and
whenever the block is not idle (Integration notes, Idle state). The chip may stop both clocks
while the block is idle, provided ``ctl_clk`` still rises with every other rising edge of ``clk``
when they run again. In scan shift the tester drives both at 100 MHz.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [21:0]
     - prim
     - Primitive index, copied into each entry
   * - [65:22]
     - box 0
     - Bounding box of view 0
   * - [109:66]
     - box 1
     - Bounding box of view 1
   * - [125:110]
     - mask
     - Layer mask, bit *l* for layer *l*
   * - [126]
     - visible 0
     - View 0 is visible
   * - [127]
     - visible 1
     - View 1 is visible

A box holds four 11-bit pixel coordinates of a 2048 x 2048 view, inclusive. From its least
significant bit they are x_min [10:0], y_min [21:11], x_max [32:22] and y_max [43:33]. A bin
is 128 x 128 pixels, so the bin coordinate is the pixel coordinate shifted right by seven, and
the grid is 16 x 16 bins. The global bin index is g = 16y + x.

A view yields entries when it is visible, x_min <= x_max, y_min <= y_max, and the mask is not
zero. It then yields entries in every bin that its box touches. A descriptor whose views yield
nothing is still accepted and counted in PRIM_COUNT, and its ``desc_last`` ends the frame.

The two views coincide when both yield entries and their bin ranges are equal. A coinciding
primitive gets one entry of kind 11 in each bin. Otherwise each view gets its own entries,
also in bins that both cover.

Entry
-----

An entry is 32 bits. Bits [31:30] give its kind.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Kind
     - Name
     - Fields
   * - 01
     - view 0
     - [29:26] first layer, [25:22] last layer, [21:0] prim
   * - 10
     - view 1
     - as view 0
   * - 11
     - both views
     - as view 0
   * - 00
     - control
     - [29:28] type, below

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Type
     - Name
     - Value
     - Meaning
   * - 00
     - END
     - 0x0000_0000
     - The list ends here
   * - 01
     - ESCAPE
     - 0x1000_0000 + mask
     - Bits [15:0] are the layer mask of the next entry of the same bin
   * - 10
     - LINK
     - 0x2000_0000 + chunk
     - Bits [26:0] are the index of the chunk where the list goes on
   * - 11
     - PAD
     - 0x3000_0000
     - Skipped by a reader

A mask whose set bits are contiguous gives one view entry in each bin with its first and last
set bit as the layer range. A scattered mask gives an ESCAPE with the mask, followed by a view
entry with the layer range 0 to 15. The two are adjacent in the bin's list, except that a LINK
may stand between them. A reader follows a LINK before it applies a pending ESCAPE.

Entry order
-----------

Entries of different primitives are in primitive order in every bin. The order inside one
primitive follows its walk over the grid. Each view is covered by windows of 4 x 2 bins whose
origins are x0 + 4i and y0 + 2j, where (x0, y0) is the view's lowest bin, taken in raster order
(i inner). A window is clipped to the view's bin range.

* Coinciding views are walked once, with entries of kind 11.
* Differing views with a contiguous mask are walked side by side. Window *k* of view 0 and
  window *k* of view 1 are issued together, and in such a pair view 0's entry comes first.
* Differing views with a scattered mask are walked one after the other: every window of view
  0, then every window of view 1.
* An ESCAPE comes directly before its entry.

For one bin and one primitive this gives at most two view entries, each with its ESCAPE when
the mask is scattered. The view 1 entry comes first only when view 1 reaches the bin in an
earlier window than view 0.

Lists in L2
-----------

The lists live in a region of L2 that starts at LIST_BASE, which is aligned to 1 KB. The region
is divided into blocks of 32 bytes, each holding eight entries (slots 0 to 7) and written as one
AXI beat. The block with index *i* is at byte address LIST_BASE + 32i. Blocks are grouped into
chunks of 32 blocks, and chunk *c* holds blocks 32c to 32c + 31.

Chunk 0 holds the head table. The block writer hands out the other chunks in increasing order
from chunk 1, and never beyond LIST_LIMIT. Each bin's list is a chain of chunks.

* A bin's first block of a frame is block 0 of a new chunk. Its entries start at the bin's start
  slot s = (y[3:1] + 2 x[3:2]) mod 8, and slots 0 to s - 1 hold PAD.
* Slot 7 of block 31 of a chunk holds a LINK to the bin's next chunk, so that block carries seven
  entries. The LINK, and the chunk that it names, are written only once block 31 has received its
  seventh entry.
* At the end of a frame each bin that has entries gets a final block, in which every slot after
  the last entry holds END. A bin whose last block was just filled gets a further block of END
  entries. A final block at block 31 of its chunk with fewer than seven entries has END in slot 7
  and allocates no chunk.
* The head table is 256 block indices of 32 bits in order of g, eight in each block (g = 8i to
  8i + 7 in block i, lowest g in slot 0), written to blocks 0 to 31. A bin without entries in the
  frame has the index 0xFFFF_FFFF.

Chunk numbers depend on the order in which blocks complete, so they are not part of the
specified result. The specified result is the sequence of entries in each bin, its layout in
blocks as above, and that every chunk from 1 to CHUNKS_USED belongs to exactly one bin.

Frames
------

A frame starts with a START write and is armed from then on. While armed, ``desc_ready`` can
be high and descriptors are accepted. The descriptor that carries ``desc_last`` is the last one
accepted, and ``desc_ready`` stays low from the next cycle on. The block then finishes the
frame: it writes each bin's final block and then the head table, and waits for the B response of
every write. The frame is done when the last response has arrived. STATUS.done is set and the
done interrupt is raised.

A write that receives an error response (``l2_bresp`` not 0) sets STATUS.l2_error and raises the
L2 error interrupt. The frame goes on. The lists in L2 may then be incomplete.

When a bin needs a chunk beyond LIST_LIMIT, the block writer stops at that block. STATUS.overflow
is set while it waits, and the overflow interrupt is raised when it starts waiting. Writing a
higher LIST_LIMIT releases it. Descriptors are held back meanwhile through ``desc_ready``. A frame
that overflows at its end also waits, and finishes once LIST_LIMIT is raised.

L2 port
-------

Each block is written with one address beat and one data beat, each presented on its channel
until its ready is high. The two channels are independent, and a new beat can follow in the
next cycle. Up to 64 writes are outstanding, counted from the address handshake to the response
handshake. At one block each cycle this covers a response 48 cycles after its data. ``l2_bready``
is high whenever the core is out of reset. Blocks are written in this order: the blocks of one
bin in list order, and the head table after every other block of the frame.

Control registers
-----------------

Registers are 32 bits at word-aligned byte offsets. Writes to RW registers honour ``csr_wstrb``.
Writes to R registers are ignored and answered OKAY. Addresses not listed read 0, ignore writes,
and respond OKAY. One read is served at a time: no AR handshake is taken while an R beat waits.
A read of any register other than HEAD and TAIL returns the register as it stands after the
``clk`` edge that follows its AR handshake edge, and RVALID rises at the next ``ctl_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 56

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - W
     - [0] START, written with ``csr_wstrb[0]``. A write that does not write 1 to START has no
       effect and is answered OKAY. Reads 0.
   * - 0x004
     - STATUS
     - R
     - [0] armed, [1] busy, [2] done, [3] overflow, [4] l2_error, [5] core in reset
   * - 0x008
     - LIST_BASE_LO
     - RW
     - [31:10] LIST_BASE[31:10]. Bits [9:0] read 0.
   * - 0x00C
     - LIST_BASE_HI
     - RW
     - [7:0] LIST_BASE[39:32]
   * - 0x010
     - LIST_LIMIT
     - RW
     - [26:0] highest chunk index that may be allocated
   * - 0x014
     - CHUNKS_USED
     - R
     - [26:0] highest chunk index allocated in this frame, 0 when none
   * - 0x018
     - PRIM_COUNT
     - R
     - Descriptors accepted in this frame
   * - 0x01C
     - ENTRY_COUNT
     - R
     - Entries appended in this frame, view entries and ESCAPEs. An entry is counted two ``clk``
       edges after its bank takes it, one edge after its memory write when it is not set aside.
   * - 0x020
     - IRQ_ENABLE
     - RW
     - [0] done, [1] overflow, [2] L2 error
   * - 0x024
     - IRQ_STATUS
     - R/W1C
     - [0] done, [1] overflow, [2] L2 error
   * - 0x028
     - STALL_CYCLES
     - R
     - ``clk`` cycles of this frame in which a descriptor waited, from release 1.3 (see Stall counter)
   * - 0x400 to 0x7FC
     - HEAD[g]
     - R
     - Head block index of bin g = (offset - 0x400) / 4
   * - 0x800 to 0xBFC
     - TAIL[g]
     - R
     - Index of bin g's final block plus 1

All registers reset to 0. STATUS.armed is set from START until the last descriptor has been
accepted. STATUS.busy is set from START until the frame is done. STATUS.done is set when a frame
is done and cleared by the next START. STATUS.l2_error is cleared by START. START clears
PRIM_COUNT, ENTRY_COUNT and STALL_CYCLES together, and CHUNKS_USED two ``clk`` edges later, so a
CHUNKS_USED read whose AR handshake is at the edge at which START's BVALID rises returns the
previous frame's value, and one from the next ``ctl_clk`` edge on returns 0 until the first chunk
is allocated. Releases before 1.3 read 0 at 0x028.

``csr_irq`` is high while any bit of IRQ_STATUS is set together with its IRQ_ENABLE bit. An event
sets its IRQ_STATUS bit at the first ``ctl_clk`` edge after the ``clk`` edge at which it sets its
STATUS bit. A core reset that clears the core's logic before that ``ctl_clk`` edge drops the
event. Writing 1 to a bit clears it, and an event in the same cycle as that write leaves the bit
set.

HEAD[g] and TAIL[g] read 0xFFFF_FFFF for a bin that had no entries in the last frame, or since
the core reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two entries of one primitive for one bin in one cycle
     - Placed in the list in the entry order above
   * - START while the core is in reset, armed or busy
     - SLVERR, no effect. A START is refused when the core reset has taken effect before the
       ``ctl_clk`` edge at which its BVALID rises and ends at that edge or later.
   * - START in the cycles before the core has reported busy for an earlier START
     - SLVERR, no effect
   * - START while a HEAD or TAIL read waits for its data
     - SLVERR, no effect
   * - START write and a HEAD or TAIL read address taken at the same ``ctl_clk`` edge
     - The read goes first: it returns the pointer, and the START is answered SLVERR with no
       effect
   * - START taken at or after the ``ctl_clk`` edge at which a HEAD or TAIL read's RVALID rises
     - The START is taken, and the read returns the pointer from before the START
   * - HEAD or TAIL read whose address is taken after a START that is not yet taken by the core
     - SLVERR, data 0
   * - A START not yet taken by the core when the core reset begins
     - Cleared by the reset
   * - HEAD or TAIL read while a frame is armed or busy, or while the core is in reset
     - SLVERR, data 0
   * - Core reset while a HEAD or TAIL read waits for its data
     - SLVERR, data 0
   * - LIST_LIMIT write while a frame runs
     - Taken by the core at once. Raising it releases an overflow. Lowering it below
       CHUNKS_USED makes the next allocation wait.
   * - LIST_BASE write while a frame runs
     - Takes effect at the next START
   * - IRQ_STATUS write of 1 in the cycle of the same event
     - The bit stays set
   * - Overflow while the frame is finishing
     - The frame waits until LIST_LIMIT is raised
   * - Core reset during a frame
     - See Resets
   * - STALL_CYCLES read whose AR handshake is taken at or after the ``ctl_clk`` edge at which
       an accepted START's BVALID rises
     - Returns the new frame's count, which is 0 for a read at that edge
   * - STALL_CYCLES read whose AR handshake is taken before that edge
     - Returns the previous frame's final count, or 0 after a core reset
   * - START refused with SLVERR
     - STALL_CYCLES keeps counting as before
   * - STALL_CYCLES read whose AR handshake is taken at or after the last descriptor's handshake
       edge, and before the next accepted START or core reset
     - Returns the frame's final count
   * - STALL_CYCLES read whose AR handshake is taken at or after the ``clk`` edge at which a
       core reset takes effect
     - Returns 0 until the next frame counts a stall cycle
   * - STALL_CYCLES read after a control reset
     - Returns the count, which the control reset does not change

Resets
------

``rst_n`` resets the core and ``ctl_rst_n`` the control domain. Both are asynchronous at the pins
and pass through a synchronizer of two flip-flops each, so a reset takes effect, and ends, two
cycles of its own clock after the pin changes. While a domain is in reset its port accepts
nothing. In the core, ``desc_ready``, ``l2_awvalid``, ``l2_wvalid`` and ``l2_bready`` are low from
the ``clk`` edge at which the reset takes effect to the edge at which it ends. The control
domain's outputs follow at the next ``ctl_clk`` edge, with every AXI4-Lite ready and valid output
low in between.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Aborts the frame. All core state is cleared, STATUS reads core in reset and afterwards
       idle, with done, overflow and l2_error clear. The control registers and IRQ_STATUS keep
       their values. HEAD and TAIL read 0xFFFF_FFFF afterwards. The L2 interconnect must be reset
       together with ``rst_n``, since outstanding writes are abandoned.
   * - ``ctl_rst_n`` alone
     - Clears LIST_BASE, LIST_LIMIT, IRQ_ENABLE and IRQ_STATUS. A running frame goes on with the
       LIST_BASE and LIST_LIMIT that the core copied. An event recorded at a ``ctl_clk`` edge
       from the one at which the control reset takes effect to the one at which it ends sets no
       bit. STATUS, the counters and the pointer windows are core state and can be read
       afterwards. An AXI4-Lite transfer in flight is dropped, so the master must be reset
       together with ``ctl_rst_n``. A write whose BVALID has risen has taken effect, and the
       reset drops only its response.
   * - Both
     - Everything is cleared

Neither reset raises an event, whatever the state when it starts or ends.

The minimum lengths are 4 ``clk`` cycles for ``rst_n`` and 3 ``ctl_clk`` cycles for ``ctl_rst_n``,
with both clocks running. A core reset must be seen by the synchronizer at one edge at least,
which a pin change just ahead of an edge may miss, and then reach two more edges. The first of
these sets the enables of the core's clock gates, which open the gates, and the second clears
the logic behind the gates. Since the synchronizer holds the reset for as many edges as it saw
the pin low, four cycles leave one edge of margin. The control domain has no clock gate, so it
needs the missed edge, the edge seen and one clearing edge.

A port is usable in the first cycle after its domain's reset ends. The first AXI4-Lite access
after ``ctl_rst_n`` and the first START after ``rst_n`` behave as in any other cycle.

Stall counter
-------------

STALL_CYCLES (0x028, from release 1.3) tells software whether a frame was slowed by the block or
starved by the geometry engine. It counts the ``clk`` cycles in which ``desc_valid`` is high and
``desc_ready`` is low, from the cycle after the edge at which the core takes START up to the cycle
that ends at the last descriptor's handshake edge. Stall cycles while the frame is set up, before
``desc_ready`` first rises, and while an overflow holds descriptors back are counted. Nothing is
counted before START is taken or after the last descriptor, whatever ``desc_valid`` does.

The core takes an accepted START at the ``clk`` edge after the ``ctl_clk`` edge at which the
START write's BVALID rises. START clears the count at the ``clk`` edge at which the core takes
it, and a core reset at the ``clk`` edge after the one at which it takes effect. A control reset
does not change it. The count stops at 0xFFFF_FFFF, which is 4.29 s of stalls at 1.0 GHz.

A STALL_CYCLES read takes in every stall cycle up to the one that ends at its AR handshake edge,
together with a clear by START or a core reset at the ``clk`` edge that follows.

Latency and rate
----------------

Entry latency is counted in ``clk`` cycles from the edge of the descriptor handshake to the edge
at which the entry is written into its list bank's memory. An entry of a primitive's first
window is written 6 cycles after the handshake, and each later window of the same primitive adds
one cycle, so a primitive covered in at most four windows has every entry written within 9 cycles.
This holds when nothing waits: no earlier primitive still being walked, no crossbar hold, no full
queue or landing buffer, no append stall, no entry set aside because its bin's previous block has
not yet been read from the bank's memory, and at most one entry of the primitive for each bank
in a window. A primitive that arrives after a quiet period wakes the gated clocks with no extra
cycle.

The block accepts one descriptor each cycle while each primitive yields at most eight entries
spread over the eight banks (at most one entry a bank), L2 accepts a beat each cycle and responds
within 48 cycles, and the L2 port has spare cycles. A burst into one bin is appended at one entry
each cycle. At exactly eight entries a primitive the port must carry 1.004 blocks a cycle, since
a chunk's LINK takes one slot in 256, so the rate is bounded at about 996 primitives per 1,000
cycles. At eight entries in windows at random positions, with L2 responses 1 to 48 cycles after
the data, every frame reaches at least 990. The rate checks' 48 frames of 3,000 descriptors reach
994.4 to 1,000 and their four frames of 30,000 reach 996.2 to 996.9, since the block's buffers
carry the start of a frame above the bound. The testbench's ``test=full`` reaches 994.7 to 1,000
over seeds 1 to 32 (Tile binner specification, Sizes and margins, Block storage).

Scan
----

``scan_mode`` opens every clock gate and holds both synchronized resets inactive. With
``scan_en`` high the flip-flops shift from ``scan_in[n]`` to ``scan_out[n]`` through 16 chains,
which are split by clock domain. ``scan_en`` and ``scan_mode`` are 0 in functional operation.
