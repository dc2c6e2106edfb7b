Tile binner protocol models
===========================

Two Murphi models check the protocols of the tile binner before and beside its RTL. The crossbar
model covers the messages between the bin walker, the crossbar with its skid and hold bit, a bank
queue and the landing buffer. The bank model covers one list bank's append and drain pipeline,
cycle by cycle, together with the block writer's assembly buffers and its read-modify-write of the
tail pointers. Both are checked with Rumur. ``make model`` builds the verifiers into
``build/model`` with ``cc -O2 -mcx16``, runs them on two threads and fails on any error. It then
runs ``make model-broken``, which checks that three variants that break a rule of the design fail
with the expected error. The runs take about four minutes and are not part of CI.

Each rule firing of a model is one clock cycle. Every register of the cycle is read before it is
written, so the state after a firing is the state after the clock edge. The environment (the
walker's next window, a stalled consumer, the L2 port, a neighbouring bank) is a choice made anew
in each cycle. Fields of an idle register are undefined, so that they do not multiply the states.
A message that a unit does not expect in its state is an assertion, for example a write into a
full queue or a drain word into a buffer that the bank does not own.

Results
-------

.. list-table:: Runs of ``make model`` on two threads
   :header-rows: 1
   :widths: 24 34 14 16 12

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
   * - ``crossbar``
     - as in the file
     - 17,680
     - 338,720
     - 10 s
   * - ``bank``
     - as in the file
     - 4,464,654
     - 27,686,014
     - 144 s
   * - ``bank_liveness``
     - partner left out, liveness checked
     - 354,637
     - 1,371,837
     - 34 s
   * - ``crossbar_r1``
     - window taken while hold is set
     - 4,290
     - 45,344
     - fails, 1 s
   * - ``bank_pointer_forwarding``
     - only the reading block's pointer forwarded
     - 228,481
     - 732,998
     - fails, 6 s
   * - ``bank_tail_read``
     - tail word read while it is written
     - 14,265
     - 34,989
     - fails, 1 s

The three passing runs report no error and hit every cover statement. Each failing run stops at
the assertion named in Counterexamples.

Crossbar model
--------------

The model has 3 lanes, 2 banks with two write ports each, queues of depth 2 and landing buffers of
2 entries. This is the smallest size at which two windows compete for one bank and a refused lane
must wait in the skid. Each cycle in which the walker loads, it presents no window, an empty window
or one of 26 windows in which each lane is idle or addressed to a bank, with at most two lanes a
bank, as a 4 x 2 window gives in the design. Each bank pops its landing buffer or stalls.

The crossbar follows the contract. The source is the skid while hold is set and otherwise the
walker's window. Each bank's concentrator grants its requesting lanes in lane order up to the
queue's registered space, the minimum of its free entries and two. Refused lanes are written into
the skid, and the hold bit is set when any lane is refused. The window is taken only while hold is
clear. The queue sends its head while the landing buffer's registered ready is set, and the ready
is set when the buffer has a free entry after the clock edge.

An entry is a bank and a sequence number in the order in which the walker issued it for that bank.
Numbers are kept relative to the oldest entry of the bank that has not left its landing buffer, so
the state carries no running count. The checks are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - How
   * - Ownership
     - Every issued entry that has not left is in exactly one of the window, the skid, the queue
       and the landing buffer, and no other entry is anywhere (invariant)
   * - Data
     - The ownership invariant also finds an entry that is lost, duplicated or renumbered
   * - Order
     - The landing buffer gives up each bank's entries in issue order (assertion at the pop). An
       ESCAPE is issued in a lower lane than its entry, so this covers ESCAPE before its entry.
   * - Unexpected messages
     - A write into a full queue, a push into a full landing buffer and a second write into one
       skid lane in one cycle are assertions
   * - Deadlock
     - From every state, a state in which everything has drained is reachable (liveness), and no
       state has only transitions to itself

Bank model
----------

The bank model has two bins of bank 0, bin within bank 0 with start slot 0 and bin within bank 7
with start slot 7, so that one bin fills a first block of eight entries and the other completes its
first block with one entry. A chunk has two blocks, so the second block of a chunk carries seven
entries and the LINK. A third bin, the partner, is bin within bank 0 of bank 1. Its tail pointer
shares a word of the tail macro with the first model bin. It stands for the other banks at the
block writer and completes a block only while a block of the first model bin is in the writer,
which is where the two can collide.

The landing buffer presents an entry for either bin, the END token or nothing, and holds its head
until the bank takes it. The bank keeps fill, block in chunk, has entries and first block for
each bin, and the macro as eight slots a bin. It models stage 5 and stage 6, two drain slots, the
read address register, the registered read data with slot replacement and the drain word register
towards the writer. The append stall against a pending drain, the wait for a free drain slot and
buffer at a completing append, the first read in the cycle of the last append, the read order
(lowest next word, ties to the older drain) and the END flush are as the contract states.

The block writer has the bank's two assembly buffers with their free levels, the send order of the
bank's buffers, an arbiter between the bank and the partner, and a tail pipeline of four stages.
The arbiter loads the tail read address, the read stage reads the tail word, the modify stage
computes the block's index and the new tail and loads the AXI output registers, and the write
stage writes the word back. The modify stage may be held in any cycle, which stands for L2
backpressure and for an allocation that waits for ``LIST_LIMIT``.

An entry is a sequence number in its bin, kept relative to the oldest entry of the bin that has not
been written to L2. A macro slot holds an entry, or a stale mark where no entry that a drain may
still read is stored. A drain that passes a slot on unreplaced consumes it, and the slot becomes
stale. A slot that the drain replaces by PAD or END is left alone, since it may still hold an
entry of the bin's other drain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - How
   * - Data, overwrite
     - Stage 6 writes only a stale slot, so no append overwrites an entry that its drain has not
       read (assertion)
   * - Data and order of a block
     - When the modify stage sends a block, its slots are PAD below the start slot of a first
       block, then the bin's next entries in order, then END to the end of a final block or the
       LINK in slot 7 of a block 31 with seven entries. A stale mark anywhere is an error. A full
       block has eight entries and a LINK block seven.
   * - All entries written
     - At the end of a frame every appended entry has been sent
   * - Buffer ownership
     - A ghost owner per buffer (none, bank, writer). A drain claims only a buffer owned by none,
       drain words go only into a buffer that the bank owns, in word order, and only a buffer that
       the writer owns is sent and freed.
   * - Macro ports
     - No read and write of one bank macro word or one tail word in one cycle (assertions)
   * - Tail pointers
     - Each block's index, taken from the tail word after forwarding, is the bin's block in chunk
       as the bank counts it. After a LINK block the tail names block 0 of the next chunk. The
       first-block flag of the drain agrees with the writer's started bit.
   * - Deadlock
     - No state has only transitions to itself. With the partner left out, the end of the frame
       is reachable from every state (liveness).

Decisions in the models
-----------------------

The contract leaves the following open. The models decide them as listed, and the RTL should do
the same or state where it differs.

* A read is issued in the cycle in which its address is on the macro pins. The scheduler loads the
  read address register in the cycle before. The append stall compares the word of the append in
  stage 5 with the next word that each drain of the bin has yet to load.
* A drain slot is free from the cycle after the one in which the address of its word 3 is loaded.
* The writer's ``buffer_free`` level comes from a register that is loaded with "the buffer is empty
  after this edge". A buffer is busy from its first drain word until its block is loaded into the
  AXI output registers. A run with this level one cycle later also passed, so the level has a cycle
  of margin.
* The tail write writes the whole word, the word as read with one pointer replaced. The modify
  stage takes the tail word from the write stage when that stage writes the same word, else from
  the write of the cycle before when that was the same word, else from the read data. The read is
  not issued while the write stage writes the same word. With these two bypasses the writer
  sends one block a cycle with no stall.
* The arbiter gives the partner priority over the bank, the worst case of the round robin over
  eight banks.
* The END flush starts in the cycle after the END token leaves the landing buffer and starts one
  final drain a cycle, in bin order, whenever a drain slot and the next buffer are free. It issues
  the reads of a bin with fill 0 although they could be skipped.
* Tail values of an earlier frame are treated as stale, because the started bits qualify them.

Findings
--------

The R1 rule of the contract is sufficient with a skid of one window. The window is taken only
while hold is clear, and the skid is granted alone while hold is set. Without the rule a refused
lane of the new window collides with a lane that the skid refuses again (Counterexamples).

Every rule of the bank's append and drain held in the checked configuration. The append stall
against a pending drain was never taken. A run with an assertion in its place found no state in
which an append meets a drain of its bin that has not loaded the append's word. A drain loads word
w at most 2w cycles after it starts, while the bin needs more than 2w appends to reach word w of
its next block. A third drain could delay it, but it needs a free buffer, and a buffer is freed
only several cycles after its last read. The stall therefore has no coverage in simulation and a
mutant that removes it cannot be killed. The RTL should keep it as a guard, and the sign-off
records its mutants as unreachable, or the contract replaces it by an assertion.

The tie rule of the read order is a matter of rate only. A run with ties to the younger drain
passed every data check.

The tail read-modify-write needs both bypasses of the whole word. Forwarding only the pointer of
the reading block loses a pointer of the other bin of the word. Reading the word in the cycle in
which the write stage writes it breaks the macro rule and returns the old pointer.

One point for the interface document is open. The contract gives a final block the new tail
index + 1. For a partial final block at block 31 that names block 0 of the following chunk, which
was never allocated to the bin, and the TAIL window reads it after the frame.

Counterexamples
---------------

**Window taken while hold is set.** ``crossbar_r1``, error ``skid lane written twice``. Window A
sends lanes 0 and 1 to bank 0 and lane 2 to bank 1 and is granted, which fills bank 0's queue.
Window B sends lanes 0 and 1 to bank 0, both are refused into the skid and hold is set. Window C,
with lane 1 to bank 0, is presented in the next cycle. If the crossbar takes it, bank 0 has one
free entry, so skid lane 0 is granted, skid lane 1 is refused again and C's lane 1 is refused as
well, and two entries need skid lane 1. The contract's rule prevents it, since C waits while hold
is set.

**Only the reading block's pointer forwarded.** ``bank_pointer_forwarding``, error ``block written
at the wrong index``. The first block of model bin 0 is in the write stage with its new tail when
the partner's first block enters the modify stage. The partner forwards only its own pointer,
takes bin 0's pointer from the read data, which predates the write, and writes that back. The next
block of bin 0 reads the old tail. The rule that prevents it is to forward the whole word, as
listed under Decisions, or to write the tail with the bit mask of its pointer.

**Tail word read while it is written.** ``bank_tail_read``, error ``read and write of one tail word
in one cycle``. Model bin 1 completes its first block with one entry and receives one more entry
before END. The writer's modify stage holds the first block because L2 is not ready until the
final block is complete. When the hold ends, the first block's tail write and the final block's
tail read fall in the same cycle. The rule that prevents it is to suppress that read and forward
the write of the cycle before.

Cases for the testbench
-----------------------

**Skid and hold under backpressure.** Hold ``l2_awready`` and ``l2_wready`` low and present a
stream of primitives on the bins of bank 0 (x mod 4 = 0, y even), followed without a gap by
primitives with a scattered layer mask whose boxes are 8 bins wide and 2 bins tall at x = 0, y = 0.
Each of their two windows places an ESCAPE and an entry for bank 0 in lanes 0 and 1, so the walker
holds the second window while the first waits in the skid. Release L2 after ``desc_ready`` has been
low for 50 cycles. Every list must match the reference model, with each ESCAPE directly before its
entry or before the LINK that precedes its entry.

**Two pointers of one tail word back to back.** With L2 ready in every cycle, present 24 primitives
whose view 0 box covers bins (0, 0) and (1, 0) (pixels x 0 to 255, y 0 to 127) with a contiguous
mask, the last with ``desc_last``. Bins 0 and 1 lie in banks 0 and 1, share tail word 0 and
complete their blocks in the same cycles, so the writer handles them in adjacent cycles. Each bin
must have blocks at indices 32c to 32c + 2 of its own chunk c, a final block of END at 32c + 3, a
head of 32c and a TAIL of 32c + 4.

**One tail word two cycles apart.** Hold ``l2_awready`` and ``l2_wready`` low from the start of a
frame. Present two primitives whose view 0 box covers only bin (12, 2) (pixels x 1536 to 1663,
y 256 to 383), whose start slot is 7, the second with ``desc_last``. Raise the readies 30 cycles
after the second is accepted. The first block must hold PAD in slots 0 to 6 and the first entry in
slot 7 at index 32c, and the final block the second entry in slot 0 and END in slots 1 to 7 at
32c + 1. The head must read 32c and the TAIL 32c + 2. A variant raises the readies in each of the
ten cycles around the completion of the final block.

**Append stall.** No case can reach it. The coverage of the append stall against a pending drain
stays empty, as described under Findings.

Left out
--------

The crossbar model leaves out the lanes and banks beyond 3 and 2, queue depths other than 2,
registers added on the bank link, the entry coder and the bin walker's traversal, the contents of
entries other than their bank and order, the clock gates and resets.

The bank model leaves out bins beyond two, chunks longer than two blocks, chunk numbers (a tail
pointer is its bin and block in chunk, since the allocator only counts up), the head macro and the
head table, the AXI channels and write responses, the allocator and ``LIST_LIMIT`` other than as a
hold of the modify stage, the other six banks other than as the partner, the landing buffer's
depth, the clock gates and resets. The liveness check runs without the partner, because the check
on the whole model takes far longer than five minutes. A configuration with three bins was too
large to finish in that time.
