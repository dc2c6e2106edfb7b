Tile binner specification
=========================

The tile binner sorts each visible primitive of a stereo, layered frame into per-bin lists in
L2. It is one flat block, ``tile_binner``, on ASAP7 with the metal stack cut to M1 to M7, at
1.0 GHz. It holds about 50,000 placed cells and ten ``fakeregfile_128x64`` macros of 128 words
of 64 bits, each with one read port and one write port with a bit mask. Everything seen at the
ports and in the registers is specified in the interface document (Tile binner interface). This
document gives the design behind it, its floorplan and clocking, and the sizes and margins that
follow from them.

The request and acknowledge scheme between the bin walker and the list banks follows the
knockout concentrator (A survey of ATM switch architectures, section 4.1.1) and the two-phase
path setup with backpressure (Design and performance analysis of input-output buffering
delta-based ATM switch with backpressure mechanism, section 2.2). A concentrator grants at most
two of its inputs in each cycle, a refused input is held rather than dropped, and the refusal is
sent back as a registered hold that stops the source one cycle later.

Data flow
---------

A descriptor is accepted by the intake, coded, walked over the bin grid, routed by the crossbar
to the queue of the bank that owns each bin, carried to that bank's landing buffer, appended to
the bin's partial block in the bank macro, and drained to the block writer when the block is
full. The block writer assigns each block its place in the bin's list and writes it to L2.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Stage
     - Unit
     - Work in that cycle
   * - 0
     - intake
     - Handshake on the port. The descriptor goes into a two-entry skid, so ``desc_ready`` comes
       from a flip-flop, gated only by the synchronized core reset.
   * - 1
     - entry coder
     - Layer mask to range code or escape, pixel boxes to bin ranges, coincidence test
   * - 2
     - bin walker
     - One 4 x 2 window of each view onto 16 lanes, lanes k and 8 + k for bank k, each with its
       bin within bank
   * - 3
     - crossbar
     - Each bank's concentrator grants up to two lanes against its queue's free space, and the
       granted entries are written into the queue
   * - 4
     - bank link
     - The queue head crosses the core into the bank's two-entry landing buffer
   * - 5
     - list bank, append 1
     - Bin state read, slot, word and mask chosen, hazards against pending drains checked
   * - 6
     - list bank, append 2
     - Macro write pins driven from flip-flops, the macro writes at the end of the cycle

An entry is written 6 cycles after its descriptor is accepted, and each later window of the
same primitive adds one cycle. The path has no further stage, so that every entry of a primitive
of up to four windows with at most one entry for each bank in a window is written within 9
cycles (Latency below).

Bins and banks
--------------

The grid has 16 x 16 bins. Bin (x, y) belongs to bank x[1:0] + 4 y[0] and is bin {y[3:1],
x[3:2]} of that bank. Any 4 x 2 window then reaches each bank at most once, so one view sends at
most one entry to a bank in each cycle and two views, or an ESCAPE and its entry, at most two.
Each bank holds 32 bins. In a window anchored at bin (x, y), the bin of bank k lies in column
(k mod 4 - x) mod 4 and row (k div 4 - y) mod 2 of the window, so the anchor alone gives each
bank's bin.

A bin's first block of a frame starts at slot (y[3:1] + 2 x[3:2]) mod 8. Bins swept in the same
order, by rows or by columns, then complete their blocks in eight phases. Without the stagger, a
sweep of the whole grid at eight entries a primitive completes the blocks of all 256 bins within
the same 32 cycles, which neither the bank read ports nor the L2 port can absorb. The term
2 x[3:2] makes the start slots of the four bins in a row of a bank differ, and the term y[3:1]
those of the eight bins in a column, so both sweep orders are spread.

Units
-----

Intake
   A two-entry skid on the free-running clock. It accepts only while a frame is armed, and
   closes in the cycle after it accepts the descriptor that carries ``desc_last``.

Entry coder
   Finds the first and last set bit of the mask and tests it for contiguity, converts both boxes
   to bin ranges, and tests whether the ranges coincide. A zero mask, an invisible view and an
   inverted box yield no entries.

Bin walker
   Issues one window a cycle for each view, both views in the same cycle, in raster order from
   each view's lowest bin. With a scattered mask a window carries an ESCAPE and an entry for each
   bin, so only one view's window is issued a cycle. The walker holds the coder while a primitive
   needs more windows. After the frame's last primitive it issues a flush window that carries an
   END to every bank.

   The lanes are indexed by bank. Lane k carries bank k's bin of view 0, or of both views when
   they coincide, and lane 8 + k carries bank k's bin of view 1. In a scattered window both
   lanes of bank k take the issued view's anchor and box, lane k with the ESCAPE and lane 8 + k
   with that view's entry (kind 11 when the views coincide). A lane's valid bit and bin within
   bank follow from its window's anchor and box at the column and row of bank k (Bins and
   banks). Lanes 0 to 7 thus carry one entry and lanes 8 to 15 another, and the window register
   holds two 32-bit entries, 16 valid bits and 16 bins. The flush window is a window at bin
   (0, 0) whose entry is END, so lane k is valid for every bank k with bin 0.

Crossbar
   Sixteen lanes in, eight banks out, two queue write ports a bank. Since the lanes are indexed
   by bank, the concentrator of bank k takes requests only from lanes k and 8 + k. Port 0 takes
   lane k when it is valid and otherwise lane 8 + k, and port 1 takes lane 8 + k when both are
   valid, up to the queue's free space at the start of the cycle. This is lane order, so view 0
   goes before view 1 in one bank and an ESCAPE before its entry. Refused lanes wait in a
   one-window skid register, which holds the same two entries, valid bits and bins as the window
   register, and set a registered hold bit. The hold bit is the crossbar's ready: the walker's
   window is taken only in a cycle in which the bit is clear, and while it is set only the skid
   is granted. A window is never taken while older lanes wait, so one skid window is enough, and
   no entry overtakes an older one for the same bank.

Bank queue
   ``QUEUE_DEPTH`` entries of 37 bits (entry and bin within bank), two writes and one read a
   cycle, placed with the crossbar. ``QUEUE_DEPTH`` is the sizing parameter, allowed from 4 to
   16.

Landing buffer
   Two entries at the bank, on the front clock. Its ready is registered. The queue head crosses
   the core in one cycle, and the ready returns in one cycle, so a freed slot is refilled after
   two cycles and two entries keep a burst into one bin at one entry a cycle. Each register that
   placement adds on the link, in either direction, needs one more entry.

List bank
   Per bin it keeps the next slot (0 to 7), the block in chunk (0 to 31), whether the bin has
   entries in the frame, and whether its partial block is the first block. Bin b's partial block
   is words 4b to 4b + 3 of the macro, entry n in half n mod 2 of word n / 2. The bank has eight
   drain slots and a spill store of eight entries, each entry held with its bin, word and half, a
   flag that is set once its word has been read, and a flag that gives it to its block's drain. The age orders of the drain slots and of the
   store keep one bit for each pair of entries. The append and drain protocol is given below
   (Append and drain).

Block writer
   Twenty-four 256-bit assembly buffers, three a bank, at the east edge. A buffer is held from
   the first word of its drain until the cycle after its block is loaded into the L2 output
   registers, at least 7 cycles. The pointer pipeline takes a block from its first word, and both
   it and the round-robin arbiter in front of the AXI4 write master take each bank's blocks in
   the order in which their drains started, so the blocks of one bin leave in order. The bank
   counts as busy, and its clock gate stays open, until the free level of every buffer it has
   taken has been seen low, so no release is missed behind a closed gate.

   For each block the tail macro is read, modified and written back, the head macro is written
   on a bin's first block, and a chunk is allocated for a first block or for the LINK of a
   chunk's last block. Two bins share a tail word. A block whose tail word is written back in the
   next cycle waits one cycle and then reads the written word, and the block behind it in the
   pipeline takes the new tail by forwarding. The allocator counts up from 1 to ``LIST_LIMIT``
   and waits there.

   The AXI4 write master presents each block as one AW and one W beat from flip-flops. Both
   output registers load together, when each is empty or its beat is taken in that cycle, so
   ``l2_awready`` and ``l2_wready`` reach the load enables in the same cycle, a beat is presented
   once, the next one can follow in the next cycle, and the two channels stay paired. A write
   counts as outstanding from the load of its address beat, and up to 64 are outstanding.

   The head table is written once every bank has flushed, the pointer pipeline is empty and
   every buffer is free, so it follows every list block of the frame. It passes through bank 0's
   buffers in the same rotation and through the pointer pipeline without a tail access or an
   allocation, block i at ``LIST_BASE`` + 32 i. The writer then waits for the last response.
   START resets the writer's rotation of every bank, and a bank's first drain of a frame, into
   whichever buffer, takes the turn, so the rotation of the banks need not restart.

Control
   An AXI4-Lite slave on ``ctl_clk`` with the registers of the interface document, and the frame
   control on the free-running core clock. START, LIST_LIMIT updates and pointer-window requests
   cross from the control domain as levels. Events cross to the control domain as pulses of
   exactly two ``clk`` cycles, which exactly one ``ctl_clk`` edge samples, so no event is lost and
   none is seen twice. A reset of one domain alone clears that side's pulse or level and so raises
   no event.

Append and drain
----------------

An entry's slot is the bin's next slot when it leaves the landing buffer, so the entries of a bin
take the slots of its list in the order in which they arrive, whatever order they are written in.
A word of a bin is unread while a pending drain of that bin has not selected its read of the word
in an earlier cycle. A read is selected in the cycle at whose end its address register is loaded.

In the first append stage the landing buffer head, an entry for slot s of bin b, is handled in one
of three ways:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Action
     - Condition
   * - Write
     - Word s / 2 of bin b is not unread. If the entry completes a block (slot 7, or slot 6 of the
       chunk's last block, whose slot 7 is the LINK), a drain slot must also be free.
   * - Spill
     - Word s / 2 of bin b is unread, the entry does not complete a block, and a spill entry is
       free. The entry goes into the spill store, and the bin's next slot advances as for a write.
   * - Stall
     - Otherwise. The head stays in the landing buffer and is tried again in the next cycle.

A write is one masked write of the macro in the second append stage. A spilled entry may be
written once its word is no longer unread. If the head is written and the spill store holds the
entry of the other half of the same word, both are written in that one cycle. In a cycle in which
the head is not written, the oldest spilled entry that may be written is written instead. An END,
an empty landing buffer, a stalled or a spilled head therefore leaves the write port to the store.
The head keeps the port otherwise, so a spilled entry that may be written can wait for a free
cycle while the bank appends into other bins. Giving the store the port ahead of the head would
cost the bank a cycle for each spilled entry at a time when it appends nearly every cycle (run
records, Stall budget).

A block completes whatever the store holds of its bin. The completing append needs word 3 to be
read, so the bin has no pending drain then and the word of each of its spilled entries has been
read. The append marks every entry of its bin in the store for the new drain, except the entry of
the other half of its own word, which is written with it. The marks are set at the end of the
completing append's first stage, the edge at which the new drain's read of word 0 can be selected
at the earliest, so that read already finds them. A marked entry is never written. When the
drain's read of the entry's word is in the read stage, the entry moves into the fetch stage beside
the read, replaces its half of the macro's data on the drain path, and leaves the store. A drain
therefore never waits on the store, and a stale half under a marked entry is never drained. Without
this, every spilled entry of a completing block would first need a write cycle of its own, and at
eight entries a primitive, where each bank receives one entry in every cycle, the most that it can
append, each such cycle is lost to the intake for good.

While the bank appends, a bin has at most one pending drain, since no drain of its bin may be
pending at a completing append. That drain reads each word exactly once, so an unmarked entry may be written from the cycle
after the read of its word is selected, and a marked entry is taken at that read. This is the first
cycle in which the read address register holds the entry's bin and word, and the bank compares each
entry with that register and keeps the result in the entry's flag until the entry is written or
taken. Unmarked spilled entries of a bin belong to its partial block. The completing entry itself
is written one cycle after its drain starts and is read as word 3, at least three cycles later. An
unmarked spilled entry is written after the drain of the previous block has read its word, so
nothing unread is overwritten, and a read and a write of one word never share a cycle. Only
unmarked entries are merged with the head. The unmarked entry of the other half of a written word
can only be the partial block's, so the merged write needs no check of its own. In the cycle in
which the new drain's read of a word is in the read stage, the word is no longer unread, so the
head may be written there while a marked entry of the previous block for the same half is still in
the store, on its way to the fetch stage.

Drains. The append that completes a block, and each final drain of the END flush, takes a free
drain slot in the same cycle. Drain n of a bank goes into assembly buffer n mod 3, and a drain may
read once its buffer is free, which is when the buffer's free level has been seen low and then
high again after the previous drain into it. Each cycle the read port serves the lowest next word
among the drains that may read, the older drain on a tie, which is the order in which the bins
will write the words again. A new drain whose buffer is free reads word 0 in the cycle of the last
append, unless an older drain reads its word 0 in that cycle. The drain path replaces the slots of a first block below its start slot by PAD, and the
unused slots of a final block by END, because the macro holds stale words.

LINK and chunk start. The chunk's last block completes at slot 6 and takes the LINK in slot 7 in
the block writer. Its drain writes only the low half of word 3 into the buffer, which is clear
from its release, and the LINK is ORed into slot 7 at the pointer grant, before or after that
word arrives. No entry of the LINK half is ever in the store, since the block completes at slot
6. The first block of a bin starts at its start
slot, and its spilled entries carry their slot like any other.

Frame end. After the END has left the landing buffer, the flush scans the bins and starts the
final drain of each bin with entries once a drain slot is free and the store holds no entry of
that bin. The store is read as it stands at the start of the cycle, so an entry that is written
in that cycle still counts, and every entry of a final block is in the macro before its drain
starts. During the scan the landing buffer is not read, so the write port serves the store in
every cycle. The bank reports itself flushed once its drains and its store are empty, so the head
table, and with it DONE, follows the last entry of the frame.

Busy. A bank is busy while its landing buffer holds or receives an entry, an append write is in
its second stage, a drain slot is occupied or a drain word is on its way to the writer, the store
holds an entry, the flush runs, or a buffer that it has taken has not yet been seen low. Its clock
gate stays open while it is busy.

Block writer. The spill store changes only the order in which a bank writes its own macro and,
for a marked entry, the source of a half of a drain word. The blocks, their drains and the order
in which they reach the writer are as before, so the tail
read-modify-write, the chunk allocation and the head table are unchanged, and a pointer-window
read of the head or tail macro sees the same words.

Resets. A core reset clears the store with the other state of the bank. A reset in mid-drain
ends the frame, as before, and the words left in the macro are never read, since every word read
is qualified by a bin's reset state. A reset of the control domain alone leaves the bank, its
store and its drains running.

Latency. An entry that is written goes into the macro 6 cycles after its descriptor is accepted,
and each later window of the same primitive adds one cycle. An entry is spilled only while a drain
of its bin has not read its word, which happens when that drain waits for its buffer or shares the
read port with other drains of the bank. A spilled entry then waits for that read and for a free
write cycle, or until its block's drain takes it from the store. Both are contention, like a full queue or an append stall, and the bound of 9 cycles
for a primitive of up to four windows holds without them. Two entries of one primitive for the
same bank in one window (an ESCAPE with its entry, or two views) share the bank's write port, so
the second is written a cycle later.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 48

   * - Instances
     - Macro
     - Word
     - Use
   * - 8
     - ``fakeregfile_128x64``
     - 64 bits
     - List bank: 32 bins x 4 words of partial block
   * - 1
     - ``fakeregfile_128x64``
     - 64 bits
     - Head pointers, 256 x 32 bits, two a word
   * - 1
     - ``fakeregfile_128x64``
     - 64 bits
     - Tail pointers, 256 x 32 bits, two a word

All ten sit behind the wrapper ``bank_ram``. The project's own simulation model of
``fakeregfile_128x64`` has the LEF's pins, registered read data and a masked write. Both clocks of
each macro are the clock of its unit. The read data leaves 218 ps after the clock in the
typical-only view, derated by 10% to 240 ps. Every macro input has a setup and a hold requirement
of 50 ps. A read and a write of the same word are never issued in one cycle once the block has
been reset, which the model asserts from the first cycle in which neither port is enabled. Before
the reset the ports carry whatever the flip-flops hold, and no word read then is used. The macros are not reset: every word read is qualified by state that is reset (the
bank's next slot, the writer's started bit for each bin).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - Core and all macros
   * - ``ctl_clk``
     - ``ctl_clk``
     - 2.0 ns
     - Control, ``clk`` divided by two outside the block, rising with every other ``clk`` edge
   * - shift
     - ``clk``, ``ctl_clk``
     - 10.0 ns
     - Both driven by the tester at 100 MHz

The two functional clocks are related and timed together. A path between them has one ``clk``
period, which is the worst alignment of the two edges. The control domain's AXI4-Lite ports are
timed against ``ctl_clk``.

``rst_n`` resets the core and ``ctl_rst_n`` the control domain. Each passes through a two-flop
synchronizer behind the wrapper ``reset_sync``, and the logic behind it is reset synchronously,
since no ASAP7 scan flip-flop has an asynchronous reset. The synchronized core reset forces
every clock-gate enable of the core to 1, because logic behind a closed gate would keep its
state through the reset. The minimum lengths follow: four ``clk`` cycles for ``rst_n`` and three
``ctl_clk`` cycles for ``ctl_rst_n``, as derived in the interface document.

The modes are ``func`` and ``shift``. The scan ports are ``scan_en``, ``scan_mode``,
``scan_in[15:0]`` and ``scan_out[15:0]``. There are 16 chains, split by clock domain (15 on
``clk``, one on ``ctl_clk``), so no chain needs a lockup latch, and none ends on a synchronizer's
first stage. ``scan_mode`` drives the test enable of every clock gate and holds
both synchronized resets inactive.

Clock gating
------------

Clock gating is the power plan. The binner waits through most of each frame while the bins
render, so its idle clock power must be small, and the gates sit at the root of the ``clk`` tree.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Gate
     - Units behind it
     - Enable, one cycle ahead
   * - ``u_gate_front``
     - coder, walker, crossbar, queues, landing buffers
     - a descriptor accepted or waiting, or any of these units busy
   * - ``g_gate[k].u_gate``
     - list bank k and its macro
     - landing buffer k holds or receives an entry, or the bank is busy
   * - ``u_gate_writer``
     - block writer, head and tail macros
     - a bank drain in flight, the writer busy, or a pointer-window request

Only the intake, the enable flip-flops, the frame control and the control domain run free. Each
enable is registered one cycle ahead of the first clocked event that it allows, so a gate opens
for the edge at which its first input arrives. Signals that cross into a gated unit are either
levels held until taken or come with such a look-ahead. Every gate closes once its units are idle,
and at idle every gate is closed.

Idle is the state between frames: both resets done, the registers written as for a frame, no
START, no descriptor, and both clocks running. Its standard-cell power may be at most 15% of that
of the workload at TT. ``scripts/idle_power/run.sh`` simulates both on the final netlist, takes the
activity of 4,000 idle cycles and of the workload's steady part, and reports the power with the
parasitics extracted from the layout.

Clock tree
----------

The flow's tree builder builds each net of the tree on its own: the ten gated nets, the
free-running registers and ``ctl_clk``. The project's scripts then make one tree of them
(``flow/clock_tree_pre.tcl``, ``flow/clock_tree_post.tcl``, ``flow/clock_balance.tcl``).

* The macros' clock pins are kept from the builder, which would give them a tree of their own.
  Each clock pin then gets a leaf buffer of its own (``BUFx12f``) beside it, fed from the net that
  feeds the nearest leaf buffer of its unit's tree.
* A branch is the tree below a clock gate, the free-running tree, or the ``ctl_clk`` tree. Each is
  delayed to the latest branch mean at the slow corner by a chain of buffers at its root, so that
  ``ctl_clk``, which is timed with ``clk``, arrives with it rather than 235 ps earlier.
* The constraints are read again on the built tree, so the port budgets are taken against the
  mean arrival of the registers at the ports, and setup and hold are repaired on it.

Setup is repaired before hold at the tree stage, at global route and in the ECO. The kit's hold
cells (``HB1xp67`` to ``HB4xp67``) fall under the do-not-use pattern ``*xp*`` and are allowed for
the hold repair alone, which needs fewer of them than of ``BUFx2``. Setup repair and every other
step never use them.

Every macro input has 50 ps of hold from a staging register one inverter away, so each macro
clock pin is aimed at the earliest flip-flop of its branch at the slow corner once the branches
and subtrees are balanced. A late pin is fed through a faster threshold, then from one level up
through a step buffer, then from that level itself, and an early pin through a step buffer or a
slower threshold. A pin stays no more than 55 ps before the latest sink, the target that the
subtree and leaf balance also use, and where the flip-flops alone fill that target it leads the
earliest flip-flop of its branch by at most 10 ps.

Core skew is the spread of the clock arrival over all ``clk`` sinks, flip-flops and macro clock
pins, at one corner, each sink at its late arrival. ``scripts/clock_skew.sh`` measures it on the
final layout at SS, TT and FF in both modes against 80 ps. The SDC sets no clock slew limit of its
own, so the clock pins are held to Liberty's limits by the sign-off check of slew.

The scan chains are stitched after global placement, clock branch by clock branch, and reordered
leaf by leaf once the tree is built (``flow/scan_reorder.tcl``). A shift path between two leaves
shares only the upper tree and needs a hold buffer against on-chip variation, so the order keeps
most shift paths within one leaf.

Floorplan
---------

The core is a rectangle 1.6 times as wide as it is tall, sized so that the synthesized standard
cells and the macros fill 46% of it. The outline is fixed at RTL freeze. The data flows from west
to east.

* The intake, coder and walker occupy the west fifth, the control logic its south-west corner,
  and the crossbar with the eight queues the band east of them. The eight concentrators are
  placed as one group beside the queues.
* The bank macros stand in four columns across the middle of the core, banks 0 to 3 flush with
  the north edge and banks 4 to 7 flush with the south edge, so that banks k and k + 4 share a
  column. Each is placed R0 with its pins to the west, facing its landing buffer and append logic
  in the middle band between the two rows.
* The block writer fills the east strip. The head macro is flush with the north edge and the tail
  macro flush with the south edge, set back from the east edge to leave a channel for the L2 pins,
  with their pins facing the block writer.
* Each bank sends a 64-bit drain link to the block writer, so about 600 wires rather than 2,048
  converge on the east strip. The links run east on M4 in the middle band and on M6 over the
  macros, since M5 and M7 are vertical.
* Each macro has a halo of 2 um, and 4 um on its pin side for the hold buffers of its inputs.
* Pins: intake along the middle of the west edge, L2 along the east edge, both on M4 (the pin
  placer may also use M6, and has placed every one of them on M4), and control, scan, clocks and
  resets on M5 along the south edge outside the macro columns.

The power grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply
pins, where the chip's grid connects. The straps on M6 and M7 take at most 20% of those layers'
tracks, since the drain links and the L2 port share them. The macros' supply pins on M4 are joined
by M5 straps over each macro. The technology is the kit's with M8, M9, V7, V8 and the pad layer
removed, generated by a script at build time.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Derivation
   * - Macro area
     - 10 x 8.36 um x 33.6 um = 2,809 um2
   * - Outline
     - Fixed at RTL freeze and given to the flow as ``CORE_AREA`` and ``DIE_AREA``, so that no
       later synthesis moves it. The synthesized cells of run P2 (9,652 um2) and the macros
       (2,809 um2) fill 46% of a core of 27,091 um2. At 1.6 times as wide as tall, with the height
       a multiple of 2.16 um, the core is 209.034 um x 129.600 um. A margin of 2.16 um on every
       side gives a die of 213.354 um x 133.920 um (28,572.4 um2). Utilization then follows the
       cells and is recorded at the floorplan and after placement in every run.
   * - Middle band
     - 129.6 um - 2 x 33.6 um = 62.4 um between the two macro rows, less the halos, for landing
       buffers, append and drain logic and the drain links on M4
   * - Pins
     - 131 intake pins on the west edge and 304 L2 pins on the east edge, each over about 100 um
       on two layers, so under 2 pins a micrometre on each layer. 145 control, scan, clock and
       reset pins on the south edge between the macro columns.
   * - Setup budget
     - 1,000 ps less 30 ps of setup uncertainty and 5% derate leaves about 900 ps, of which a scan
       flip-flop costs about 60 ps
   * - Macro read path
     - Starts 240 ps after the clock (218 ps with 10% derate)
   * - Port budgets
     - 350 ps outside on the intake leaves 650 ps inside. 550 ps outside on L2 leaves 450 ps for
       the ready to reach the output registers' load enables. 800 ps outside on the control port
       leaves 1,200 ps of the 2,000 ps ``ctl_clk`` period.
   * - Landing buffer
     - Two entries: one cycle across, one cycle for the registered ready
   * - Crossbar selection
     - A window reaches each bank at most once per view, and the walker places bank k's bins on
       lanes k and 8 + k. Of the 592 queue write bits (8 banks x 2 ports x 37 bits), port 0's 296 are
       then chosen from two lanes and port 1's come from lane 8 + k alone, where a selection by
       bank from any lane would take 16 for each. A window
       carries at most two distinct entries (each view's, or an ESCAPE and its entry), so the
       window register and the skid each hold 2 x 32 entry bits, 16 valid bits and 16 x 5 bin
       bits. With the hold bit the crossbar has 161 flip-flops.
   * - Outstanding writes
     - 64: a response 48 cycles after its data at one block a cycle needs 48, and a W beat that
       lags its address beat holds its place for a few more
   * - L2 rate at eight entries a primitive
     - A chunk of 256 slots carries 255 entries and the LINK, so eight entries a cycle need
       8 x 32 / 255 = 1.004 blocks a cycle, which bounds the rate at about 996 primitives per
       1,000 cycles before the first blocks' PAD slots are counted
   * - Block storage
     - Both the pointer pipeline and the L2 port take one block a cycle. With all banks
       completing blocks in pairs, 16 blocks arrive together every 16 cycles. The two drains of a
       pair share the bank's read port, so the pair is complete about 8 cycles after its first
       word. The 16 blocks are taken over 16 cycles in round-robin order, and each bank's second
       block leaves its buffer up to about 23 cycles after its first word, while the next pair
       needs two buffers 16 cycles after the first. A bank then holds one block of the previous
       pair and two new ones, so three assembly buffers a bank carry this case.
       At eight entries a primitive at random positions the L2 port must be busy in 99.4% of the
       cycles, and blocks complete at random and in groups (the bins of one window share their bin
       within bank and so their start slot). With three buffers and four drain slots a bank, the
       intake was refused in 398 of 3,398 cycles of the bench's ``test=full`` (seed 1): 258 on an
       append to an unread word of a drain waiting for its buffer, 125 on an unread word whose
       drain was already reading, and 15 on no free drain slot, while the L2 port idled in 413
       cycles, only 36 of them with a bank stalled (run records, Stall budget). More buffers do not
       remove the first two causes, since a bin that is appended again soon after it completes a
       block waits for that block's read whatever the storage. The spill store takes such entries
       out of the bank's way. The drains that then pile up in the macro need drain slots of about
       20 bits each rather than buffers of 256. In this workload each bank receives one entry in
       every cycle, the most that it can append, so a cycle in which a bank does not append is
       never made up, and the intake loses about one cycle for each stall cycle of its worst bank.
       With six spill entries, six drain slots and a completing append that waited until its bin's
       spilled entries were written, ``test=full`` gave 983.0 to 998.2 over seeds 1 to 32, and 11 of
       the rate checks' 52 frames (48 of 3,000 descriptors and four of 30,000, ``tests/rate``)
       fell below 990. Most refusals came from such completing appends, the rest from a completing
       append that found no free drain slot and from a full store. Giving a completing block's
       spilled entries to its drain (Append and drain), with eight spill entries and eight drain
       slots a bank, lifts the worst of those seeds to 994.7 and the worst of those frames to
       994.4. With that rule, six drain slots give 986.0 and 989.4, six spill entries 989.4 and
       986.8, and seven of each 993.8 and 992.1 (run records, Rate over many draws). Eight of each
       is taken for the margin over 990 on the worst of those frames, 4.4 against 2.1 with
       seven. With the drain path's selection of marked entries, the change takes a list bank from
       about 4,900 to 6,600 cells (Cell budget).
       Blocks that wait in the macro behind the drain slots do not make the third buffer
       unnecessary. A block holds its buffer in the writer about 15 cycles on average in
       ``test=full``, seed 1 (3.8 filling, 3.9 waiting for the pointer arbiter, 2.6 in the pointer
       pipeline, 3.6 waiting for the L2 port and 1 loading, and 3 more from the bank's claim to
       its first word), and both the pointer pipeline and the L2 port take one block a
       cycle. With two buffers a bank ``test=full`` gives 984.7, 983.8 and 986.8 at seeds 1 to 3
       and the two bank-pair runs 894.2 and 888.6. Claiming the buffer in the writer at the
       drain's word-0 read, so that the pointer pipeline runs while the words are in flight,
       saves only 0.3 cycles a block (987.7 to 989.4, pairs 914.6 and 915.8), and eight drain
       slots and eight spill entries a bank lift ``test=full`` to 995.1, 990.8 and 991.6 but
       leave the pairs at 894.2 and 888.6 for 8,200 more cells than the third buffer saves. In
       the pair case 16 aligned blocks leave over 16 cycles, so a bank's second block holds its
       buffer up to about 26 cycles while the bank needs two buffers again after 16, which takes
       about 23 to 24 buffers over the block, three a bank or a shared pool of the same size
       (run records, Two buffers a bank).
   * - Hold on macro inputs
     - 1,440 inputs with 50 ps of hold each, about one delay cell an input, placed in the 4 um halo
       on the pin side

.. list-table:: Cell budget
   :header-rows: 1
   :widths: 24 9 9 9 10 9 10 9 11

   * - Unit
     - Flip-flops, estimate
     - Cells, estimate
     - Flip-flops, release 1.1
     - Cells, release 1.1
     - Flip-flops, release 1.2
     - Cells, release 1.2
     - Flip-flops, release 1.4
     - Cells, release 1.4
   * - intake
     - 260
     - 700
     - 261
     - 1,302
     - 261
     - 1,302
     - 261
     - 1,302
   * - entry coder
     - 150
     - 1,200
     - 84
     - 632
     - 84
     - 632
     - 84
     - 632
   * - bin walker
     - 900
     - 5,000
     - 252
     - 2,083
     - 204
     - 1,465
     - 204
     - 1,465
   * - crossbar with skid
     - 700
     - 8,000
     - 657
     - 11,858
     - 161
     - 1,579
     - 161
     - 1,579
   * - bank queues (depth 8 estimated, 4 built)
     - 2,400
     - 9,000
     - 1,256
     - 6,928
     - 1,256
     - 6,929
     - 1,256
     - 6,929
   * - landing buffers
     - 
     - 
     - 616
     - 2,488
     - 616
     - 2,488
     - 616
     - 2,488
   * - list banks (estimated with landing buffers)
     - 3,200
     - 11,500
     - 7,112
     - 43,357
     - 6,864
     - 39,468
     - 8,576
     - 53,036
   * - block writer with its buffers
     - 5,000
     - 12,000
     - 7,657
     - 34,577
     - 7,657
     - 34,578
     - 7,657
     - 34,500
   * - table and pipeline (estimated in the block writer)
     - 
     - 
     - 576
     - 4,579
     - 576
     - 4,604
     - 576
     - 4,606
   * - control
     - 500
     - 2,000
     - 334
     - 2,167
     - 334
     - 2,133
     - 367
     - 2,329
   * - clock gates and resets
     - 
     - 
     - 14
     - 54
     - 14
     - 54
     - 14
     - 54
   * - synthesized, hierarchy kept
     - about 12,900
     - about 49,400
     - 18,819
     - 110,047
     - 18,027
     - 95,254
     - 19,772
     - 108,944
   * - synthesized, flat (the flow's)
     - 
     - 
     - 18,793
     - 97,893
     - 18,001
     - 84,186
     - 19,746
     - 96,472

The release columns are measured with ``make unit-cells`` (``scripts/budget``), which runs the
flow's synthesis with every module kept, so that each unit's cells stay in its own module. That
synthesis has about 12% more cells than the flow's flat one (110,047 against 97,893 for release
1.1), mostly buffers, which placement removes, and inverters at module ports. Cells other than
buffers and inverters differ by 1%.

A queue entry of depth adds about 8 x 37 flip-flops and their ports, about 1,100 cells, so
``QUEUE_DEPTH`` is set from the first synthesis to bring the placed cells nearest 50,000. The
choice and the counts by unit are recorded in the run records.

The units came out larger than these estimates: the crossbar selected each of its 592 output bits
from 16 lanes, and the block writer's buffers and their selection dominate its area. At
``QUEUE_DEPTH`` 4, the bottom of its range, the first routed layout (run P7) had 72,174 placed
cells from 69,863 synthesized. The third assembly buffer of each bank adds 8,739 synthesized
cells (78,602 in run P8), so the planned size is about 81,000 placed cells. The outline stays as
fixed, and utilization rises from 46% to 51.5% at the floorplan. The spill store and the two
further drain slots of each bank take a list bank synthesized on its own from 2,068 to 4,165
cells, and the block from 79,031 to 97,903 synthesized cells (run P14). The planned size is
therefore about 100,000 placed cells, and utilization is 61.0% at the floorplan and 65.8% after
placement (run P14).

Release 1.2 takes the crossbar's selection down to two lanes a port (Crossbar selection above),
which takes the crossbar with its concentrators from 11,858 to 1,579 cells, and takes each spilled
entry's readiness from the read stage with age orders of one bit a pair and the drain's LINK flag
from its fill, which takes the list banks from 43,357 to 39,468 cells (Cell budget). Both keep
every port of the block cycle for cycle. The flow's flat synthesis falls from 97,893 to 84,186
cells, and utilization at the floorplan from 61.0% to 55.1% (runs P17 and P22). The third
assembly buffer stays (Block storage above), so the block stays above the 46% that the outline
was sized for.

Release 1.4 gives a completing block's spilled entries to its drain and has eight drain slots and
eight spill entries a bank (Append and drain, Block storage above). The list banks grow from 39,468
to 53,036 cells and from 6,864 to 8,576 flip-flops, mostly for the two further entries and slots
and for the selection of a marked entry into each half of the drain path. The flow's flat
synthesis rises from 84,186 to 96,472 cells, and utilization at the floorplan from 55.1% to 61.0%,
that of release 1.1 (run P29).

Timing is closed at SS (0.63 V, 100 C), TT and FF for both setup and hold. LVT is used first, which
gives the flip-flops and the clock tree, SLVT on at most 35% of the cells, and RVT where slack
allows.

Release 1.3 change order
------------------------

Release 1.3 added STALL_CYCLES (Tile binner interface, Stall counter) as an engineering change
order on release 1.2's routed database. Release 1.4 carries the change in its RTL and lays the
block out again, so the change order's scripts in ``eco/`` are kept as release 1.3's record and
run at commit 9550196. This section describes release 1.3. Release 1.2's RTL, constraints and flow are kept as they
are, so that the build still makes release 1.2's layout, and the change is a patch
(``eco/rtl.patch``) that the build applies to a copy of the RTL.

The frame control gains a stall flag and a 32-bit stall counter on the free-running core clock. The flag is
set from ``desc_valid`` high and ``desc_ready`` low from the edge at which the core takes START
until the last descriptor is accepted, and is
counted one cycle later, exactly as the accept pulse is counted into PRIM_COUNT, because
``desc_valid`` arrives 350 ps into the cycle. The 32-bit count increments while the flag is set and
it is below 0xFFFF_FFFF, and START clears it. The control slave's read multiplexer takes it at
word 0x00A. It crosses to ``ctl_clk`` as PRIM_COUNT does, on a path of one ``clk`` period that is
timed with the two clocks together.

Nothing else changes. The stall flag and counter add 33 flip-flops to the core control, and the
read data registers of the control slave get a new input term. Every other register keeps its
next-state function, so in functional mode the ports carry the same traces as in release 1.2
except the read data of 0x028. The new flip-flops join one of the ``clk`` scan chains, which grows
by 33 flip-flops, so that chain's patterns reach ``scan_out`` 33 shift cycles later than in
release 1.2.

The change order is built by ``make eco-layout`` on release 1.2's final database, which the same
build makes first. Its steps are scripts of their own (``eco/eco.mk``, ``eco/flow``):

1. Synthesis of the patched RTL with release 1.2's synthesis settings. Its netlist is the
   reference of the change order's equivalence check.
2. The netlist patch. Registers of the two netlists are matched by name. A register is changed if
   it is new, if its next state reads a new register, or if its next state differs from the
   layout's in a simulation of 65,536 random patterns over the registers, ports and macro outputs.
   The data cone of each changed register is copied from the new netlist, except that a net whose
   function the layout already has is taken from the layout, from the driver nearest to the
   register. Gates of the layout that are left without a load are removed.
3. Insertion. Fill is taken out, the patch is applied, and each new flip-flop is a scan flip-flop
   on the clock leaf of the nearest flip-flop of the core control whose leaf has taken fewer than
   eight new ones, so that no leaf's edge moves much with the load. The new flip-flops take the
   scan enable of the core control's flip-flop nearest to them and are stitched into its chain
   right after it, nearest first. New cells
   start at the centre of what they connect to and are legalized among the start cells, which are
   locked. Every net that gains or loses a pin is unwired and gets new guides from an incremental
   global route.
4. Detailed route of the unwired nets, and fill. Before routing, a scan enable net is unwired where
   a window edge of the router's first three passes cuts its wire on a scan enable bar (run P24
   stopped on such a pin with DRT-1231 after 33 minutes).
5. Extraction and timing at every corner. A setup miss is first repaired by a threshold swap,
   which keeps every pin and wire. Other misses are repaired with the start cells held, so that
   only the patch's cells are sized and new buffers are added, with a kit hold cell in front of
   each endpoint that the patch drives or that sits on a leaf that took new flip-flops, and the
   change is routed again.
6. Final report and GDS, with the views written as for release 1.2 (``make eco-views``).

Skew between the clock pins
---------------------------

The paths between ``clk`` and ``ctl_clk`` are timed with one ``clk`` period. A skew between the two
clock pins of the chip moves them all together. If ``ctl_clk`` arrives later than ``clk``, the
hold slack from ``clk`` to ``ctl_clk`` and the setup slack from ``ctl_clk`` to ``clk`` shrink by
the skew, and if it arrives earlier, the other two. The block takes 20 ps each way. The
change order's constraints carry it as 20 ps of uncertainty on every path between the two clocks,
on top of the clocks' own, in both modes, so that sign-off holds every such path to it and the
change order repairs any that miss. The tolerance that the crossing paths give is measured by
``scripts/crossing_paths.sh`` and stated in the integration notes.

Verification
------------

The specification and a cycle-based reference model come first. The testbench is self-checking
against the model and is written from the specification by someone other than the RTL's author.
It reads every L2 write, every list and every register. The crossbar's request and acknowledge
with its skid, and the bank's append and drain with the spill store and the tail
read-modify-write, are model-checked in Murphi (Tile binner protocol models). The cases of the
spill store's review that the testbench does not reach are stages of an own directed bench
(``tests/directed``, ``make directed``).

.. list-table:: Test plan
   :header-rows: 1
   :widths: 40 60

   * - Case
     - What is checked
   * - Workload: one to eight entries a primitive at random window positions, at most one a bank
     - Lists against the model, rate of 990 primitives per 1,000 cycles, activity for power
   * - Eight entries a primitive at random positions, and grid sweeps in row and column order
     - Rate of 990 each
   * - Eight entries a primitive at random positions, ``test=full`` at seeds 1 to 32, and 48
       frames of 3,000 and four of 30,000 descriptors with L2 responses 1 to 48 cycles after the
       data (``tests/rate``, ``make rate``)
     - Rate of 990 in every run and frame, lists against the model
   * - Burst into one bin, two bins of one bank completing together
     - One entry a cycle, no stall
   * - Scattered masks across a LINK
     - The reader follows the LINK before the ESCAPE
   * - Coinciding and differing views, zero mask
     - Entry kinds, order, counts
   * - L2 backpressure during multi-window primitives that fill every queue
     - Protocol monitor, nothing lost, order kept
   * - Three blocks of one bin in the three buffers of its bank while L2 stalls, further drains
       waiting in the macro and the bin's next entries spilled until the store is full
     - Blocks of one bin leave in order, the bank stalls only on a full store or on a completing
       append that finds no free drain slot or its word 3 unread, and appends resume once L2 does
   * - The spill store: a spilled entry waiting for the write port, a merged write, a full store, a
       completion whose spilled entries go to its drain, the END flush waiting for spilled
       entries, six drains in one bank, each
       reset alone with the store full, the gate held open by waiting drains, two frames
     - Lists, ENTRY_COUNT and DONE, the order of writes at the bank memory (own directed bench,
       ``make directed``)
   * - All eight banks completing pairs of blocks together, two bins of one tail word completing
       together
     - Rate of 990, tail forwarding, lists
   * - A bank idle behind its closed gate between drains, L2 slaves that raise ready only after
       valid or stall AW and W apart
     - Frame completes, AW and W paired, at most 64 outstanding
   * - Error responses, overflow and release, overflow at the end of a frame
     - STATUS, interrupts, lists, final block at block 31
   * - Two frames, a bin used only in the first
     - Head table and head window all ones for the bin in the second
   * - START while a frame runs and while the core is in reset
     - SLVERR, no effect
   * - Each reset alone in mid-traffic, both at minimum length from a random start, a reset after
       an odd number of events
     - Defined state afterwards, no false event
   * - Control access in the first cycle after each reset, events at both phases of ``ctl_clk``
     - Each interrupt bit set exactly once
   * - Latency of every entry
     - At most 9 cycles for primitives of up to four windows without waiting
   * - STALL_CYCLES read at random times in every frame of every run, and at each frame's end
     - The count against the reference model
   * - STALL_CYCLES with ``desc_valid`` held across an accepted START and a refused one, reads at
       the BVALID edge and one ``ctl_clk`` edge either side, overflow while armed and after the
       last descriptor, ``desc_valid`` after the last descriptor, reads around a core reset and
       after a control reset, and a count loaded at 0xFFFF_FFF0 and run into saturation
     - The count and the read edge of each case (own directed bench of the change order)
   * - STALL_CYCLES reads whose R beats wait for RREADY while the next read address is presented,
       and writes to every read-only register while an overflow holds the frame and after it
     - No AR handshake before the waiting beat's R handshake, the count of each read's own AR edge,
       and every write answered OKAY with no effect (own directed bench of the change order)
